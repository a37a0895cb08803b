# ===========================================================================
# recover_rounds.mk      swap stage of release 2.0's tile, in rounds
# ===========================================================================
# Release 1.2's passes, in rounds. On the tile built with the derivative's
# own loads, the check at FF took back 118 swaps next to hold paths
# (path-neighbour and clock-load rules). The check at SS after it then
# found endpoints that had lost 0.01 to 0.03 ps through those changes and,
# with no swapped cause on their paths, the fan-in rule took back all 860
# swaps in their fan-in: 3,820 swaps fell to 2,780, and the verifying
# check at FF still failed on one. A check takes swaps back one by one, so
# the list it leaves holds combinations that no pass has judged.
#
# Each round here searches again from the routed tile with the cells that
# the checks at FF of the earlier rounds took back held out, then runs the
# four checks. Once a round's checks take nothing back, or after the last
# round, the list is checked at SS and written, and the verifying passes
# judge it in every mode and corner as before. The rules are unchanged.
R20_RECOVER_ROUNDS  = 3
R20_RECOVER_CHECKS  = check:shift:SS check:func:FF check:shift:FF check:func:SS
R20_RECOVER_HELD_BY = check:func:FF check:shift:FF
R20_RECOVER_LAST    = check:func:SS:write verify:shift:SS verify:func:FF verify:shift:FF

# $(call r20_recover_rounds,DESIGN,BUILD,ROOT,RELEASE_BUILD,RELEASE_PARASITICS_RUN)
define r20_recover_rounds
cd $(3) && work=$(CURDIR)/$(2)/recover; held=$$work/held.txt; : > $$held; number=0; last=; \
run_pass() { \
  step=$$1; input=$$2; number=$$((number + 1)); \
  pass=$${step%%:*}; rest=$${step#*:}; mode=$${rest%%:*}; rest=$${rest#*:}; corner=$${rest%%:*}; \
  write=0; case $$step in *:write) write=1;; esac; \
  verify=0; [ $$pass = verify ] && { pass=check; verify=1; }; \
  out=$$work/swaps_$$number.tsv; \
  RECOVER_PASS=$$pass RECOVER_MODE=$$mode RECOVER_CORNER=$$corner RECOVER_WRITE=$$write RECOVER_VERIFY=$$verify \
    RECOVER_DIR=$$work/pass_$$number RECOVER_SWAPS_IN=$$input RECOVER_SWAPS_OUT=$$out RECOVER_HOLD=$$held \
    RECOVER_TABLE=$(CURDIR)/$(LP_TABLE) RELEASE_DB=$(CURDIR)/$(4)/final/$(1).odb \
    RELEASE_SPEF_SS=$(CURDIR)/$(5)/parasitics/SS.spef RELEASE_SPEF_FF=$(CURDIR)/$(5)/parasitics/FF.spef \
    RELEASE_SPEF_FLOW=$(CURDIR)/$(4)/final/$(1).spef \
    $(call pnr_script,$(1),flow/lib/vt_recover.tcl,$$work/pass_$$number.log) \
    || { grep -E "Error|error" $$work/pass_$$number.log | tail -5; return 1; }; \
  grep -hE "^(kept|swaps kept|held|search|taken back|trial|candidates|release|endpoints|round|func|shift)" \
    $$work/pass_$$number/*.rpt | sed "s/^/pass $$number ($$step): /"; \
  last=$$out; \
}; \
round=0; \
while :; do \
  round=$$((round + 1)); \
  run_pass search:func:SS "" || exit 1; searched=$$last; \
  taken=0; \
  for step in $(R20_RECOVER_CHECKS); do \
    before=$$last; run_pass $$step $$before || exit 1; \
    cut -f1 $$before | tail -n +2 | sort > $$work/before.txt; cut -f1 $$last | tail -n +2 | sort > $$work/after.txt; \
    back=$$(comm -23 $$work/before.txt $$work/after.txt | wc -l); taken=$$((taken + back)); \
    case " $(R20_RECOVER_HELD_BY) " in *" $$step "*) comm -23 $$work/before.txt $$work/after.txt >> $$held;; esac; \
  done; \
  echo "round $$round: $$(tail -n +2 $$searched | wc -l) swaps searched, $$taken taken back by the checks, $$(sort -u $$held | wc -l) cells held"; \
  if [ $$taken -eq 0 ] || [ $$round -ge $(R20_RECOVER_ROUNDS) ]; then break; fi; \
  sort -u -o $$held $$held; \
done; \
for step in $(R20_RECOVER_LAST); do run_pass $$step $$last || exit 1; done; \
cp $$last $$work/swaps.tsv
endef
