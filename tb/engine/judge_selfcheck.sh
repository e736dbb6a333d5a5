#!/usr/bin/env bash
# ============================================================================
# judge_selfcheck.sh : known-miss judge against a wrong outcome
# ============================================================================
# The four table protocol cases run twice against a miss table of their own.
# murphi_pin_wrap_disable expects MOVE in place of SPILL in both, and the
# table lists that error, so the first run must be judged the known miss.
# The second run also expects HIT for its first request, which must be
# judged FAIL.

set -u

binary=$1
work=$2
tests="case:murphi_late_response_reinsert case:murphi_pin_wrap_disable case:murphi_pin_wrap_repin
       case:murphi_lost_row_in_flight"
step=engine-judge-selfcheck

rm -rf "$work"
mkdir -p "$work/good/cases" "$work/bad/cases"
for name in murphi_late_response_reinsert murphi_pin_wrap_disable murphi_pin_wrap_repin murphi_lost_row_in_flight; do
  cp "tests/cases/$name.txt" "$work/good/cases/"
  cp "tests/cases/$name.txt" "$work/bad/cases/"
done
for name in release1_digests release1_changed; do
  cp "tests/cases/$name.txt" "$work/good/cases/"
  cp "tests/cases/$name.txt" "$work/bad/cases/"
done
cat > "$work/misses.txt" <<TABLE
$step | case:murphi_pin_wrap_disable | - | ERROR cycle \d+: outcome SPILL, expected MOVE,
TABLE

# Planted outcomes
sed -i 's/^request A SPILL$/request A MOVE/' "$work/good/cases/murphi_pin_wrap_disable.txt" \
  "$work/bad/cases/murphi_pin_wrap_disable.txt"
sed -i 's/^request A NEW$/request A HIT/' "$work/bad/cases/murphi_pin_wrap_disable.txt"
if cmp -s "tests/cases/murphi_pin_wrap_disable.txt" "$work/good/cases/murphi_pin_wrap_disable.txt" ||
   cmp -s "$work/good/cases/murphi_pin_wrap_disable.txt" "$work/bad/cases/murphi_pin_wrap_disable.txt"; then
  echo "FAIL planted outcome not written"
  exit 1
fi

status=0
for variant in good bad; do
  python3 tb/engine/run_engine_tb.py --binary "$binary" --log-dir "$work/$variant/logs" \
    --cases "$work/$variant/cases" --jobs 3 --timeout 600 --plusarg seed=1 --tests $tests \
    > "$work/$variant/step.log" 2>&1
  code=$?
  verdict=$(python3 scripts/run_tests.py --judge $step "$code" "$work/$variant/step.log" "$work/misses.txt")
  echo "$variant: $verdict"
  case "$variant:$verdict" in
    good:known-miss*) ;;
    bad:FAIL*"error of another reason"*"expected HIT"*) ;;
    *) echo "FAIL $variant cases judged \"$verdict\""; status=1 ;;
  esac
done

if [ $status -eq 0 ]; then echo "PASS judge selfcheck"; fi
exit $status
