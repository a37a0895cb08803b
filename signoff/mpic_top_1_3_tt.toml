# ===========================================================================
# mpic_top_1_3_tt.toml    release 1.3's top at the TT corner, power only
# ===========================================================================
# Release 1.3's top with the power measured at TT, for the record's total
# power at TT against release 1.1's:
#   signoff run signoff/mpic_top_1_3_tt.toml --only power --out build/signoff/mpic_top_1_3_tt

include = ["signoff/mpic_top_1_3.common.toml"]

[power]
corner = "TT"
