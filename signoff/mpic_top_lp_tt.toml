# ===========================================================================
# mpic_top_lp_tt.toml    release 1.2's top at the TT corner, power only
# ===========================================================================
# Release 1.2's top with the power measured at TT, for the record's total
# power at TT against release 1.1's:
#   signoff run signoff/mpic_top_lp_tt.toml --only power --out build/signoff/mpic_top_lp_tt

include = ["signoff/mpic_top_lp.common.toml"]

[power]
corner = "TT"
