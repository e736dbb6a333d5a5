#!/usr/bin/env bash
# ============================================================================
# judge_selfcheck.sh : known-miss judge against a wrong outcome
# ============================================================================
# The four protocol-limit cases run twice as the step engine-tb-limits: as
# they are, which must be judged the known miss, and with one expected outcome
# of murphi_pin_wrap_disable changed, which must be judged FAIL.

set -u

binary=$1
work=$2
tests="case:murphi_late_response_reinsert case:murphi_pin_wrap_disable case:murphi_pin_wrap_repin
       case:murphi_lost_row_in_flight"

rm -rf "$work"
mkdir -p "$work/good/cases" "$work/bad/cases"
for name in murphi_late_response_reinsert murphi_pin_wrap_disable murphi_pin_wrap_repin murphi_lost_row_in_flight; do
  cp "tests/cases/$name.txt" "$work/good/cases/"
  cp "tests/cases/$name.txt" "$work/bad/cases/"
done
cp tests/cases/release1_digests.txt "$work/good/cases/"
cp tests/cases/release1_digests.txt "$work/bad/cases/"

# Planted outcome
sed -i 's/^request A NEW$/request A HIT/' "$work/bad/cases/murphi_pin_wrap_disable.txt"
if cmp -s "$work/good/cases/murphi_pin_wrap_disable.txt" "$work/bad/cases/murphi_pin_wrap_disable.txt"; then
  echo "FAIL planted outcome not written"
  exit 1
fi

status=0
for variant in good bad; do
  python3 tb/engine/run_engine_tb.py --binary "$binary" --log-dir "$work/$variant/logs" \
    --cases "$work/$variant/cases" --jobs 3 --timeout 600 --plusarg seed=1 --tests $tests \
    > "$work/$variant/step.log" 2>&1
  code=$?
  verdict=$(python3 scripts/run_tests.py --judge engine-tb-limits "$code" "$work/$variant/step.log")
  echo "$variant: $verdict"
  case "$variant:$verdict" in
    good:known-miss*) ;;
    bad:FAIL*"error of another reason"*"expected HIT"*) ;;
    *) echo "FAIL $variant cases judged \"$verdict\""; status=1 ;;
  esac
done

if [ $status -eq 0 ]; then echo "PASS judge selfcheck"; fi
exit $status
