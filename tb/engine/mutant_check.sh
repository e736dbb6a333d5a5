#!/usr/bin/env bash
# ============================================================================
# mutant_check.sh : planted faults that the engine testbench must catch
# ============================================================================

# A fault in the model is run against a stand-in engine that runs the same
# faulty model, because a fault shared by both sides passes every comparison.

set -u
ROOT=$(pwd)
WORK=${ENGINE_TB_MUTANT_DIR:-build/engine_tb/mutants}
JOBS=${ENGINE_TB_MUTANT_JOBS:-6}
mkdir -p "$WORK"

# name @ file @ sed expression @ scenarios that must catch it
MUTANTS=$(cat <<'EOF'
forward_early@rtl/engine/dispatch_engine.sv@s/\(bypass_early_q\[0\] *<= \)/\11'b0 \&\& /@collide hot_session insert_storm case:engine_stash_full case:engine_mover
forward_last@rtl/engine/dispatch_engine.sv@s/\(bypass_last_q\[0\] *<= \)/\11'b0 \&\& /@collide hot_session insert_storm
stash_busy@rtl/engine/stash.sv@s/kick_q\[s\] < kick_limit \&\& !busy_q\[s\]/kick_q[s] < kick_limit/@insert_storm case:engine_stash_full
spill_to_pinned@rtl/engine/dispatch_engine.sv@s/other_first  = eligible_count >= 7'd1 \&\& first != pinned;/other_first  = eligible_count >= 7'd1;/@overload_spill
no_fallback@rtl/engine/load_tracker.sv@s/draw_mask     <= eligible_empty ? healthy : eligible;/draw_mask     <= eligible;/@overload_all case:engine_overload_all case:engine_outcomes
spill_on_fallback@rtl/engine/dispatch_engine.sv@s/eligible_count_q\[5\] <= fallback_q\[4\] ? '0 : draw_count;/eligible_count_q[5] <= draw_count;/@overload_all case:engine_overload_all
decrement_at_zero@rtl/engine/dispatch_engine.sv@s/current_down = late_hit_entry_q.current == '0 ? '0 : late_hit_entry_q.current - 7'd1;/current_down = late_hit_entry_q.current - 7'd1;/@case:engine_outcomes slow_responses case:engine_count_zero_response
move_in_flight@rtl/engine/dispatch_engine.sv@s/else if (late_idle)                     late_outcome = RQ_MOVE;/else if (1'b1)                     late_outcome = RQ_MOVE;/@overload_spill
read_without_oe@rtl/host/usb_fifo_port.sv@0,/oe_n_d           = 1'b0;/s//oe_n_d           = 1'b1;/@host_table
mark_forward@rtl/engine/dispatch_engine.sv@s/if (last_mark_q \&\& last_mark_row_q/if (1'b0 \&\& last_mark_q \&\& last_mark_row_q/@case:engine_mark_forward case:engine_mark_forward_quota
mark_forward_serial@rtl/engine/dispatch_engine.sv@s/mark_word = {1'b1, last_mark_serial_q};/mark_word = {1'b1, 16'd0};/@case:engine_mark_forward_quota
model_move_in_flight@model/src/engine_model.cpp@s/if (target >= 0 \&\& idle) {/if (target >= 0) {/@overload_spill
model_no_fallback@model/src/engine_model.cpp@s/op.eligible != 0 ? op.eligible : op.healthy/op.eligible/@overload_all case:engine_overload_all
model_decrement_at_zero@model/src/engine_model.cpp@s/if (counted != 0 \&\& counted != kCountUnknown) --counted;/if (counted != kCountUnknown) --counted;/@slow_responses case:engine_outcomes case:engine_count_zero_response
EOF
)

misses=0
caught=0
while IFS='@' read -r name file expression scenarios; do
  [ -z "$name" ] && continue
  if [ -n "${ENGINE_TB_MUTANTS:-}" ] && ! [[ " $ENGINE_TB_MUTANTS " == *" $name "* ]]; then continue; fi
  dir="$WORK/$name"
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl model tb tests "$dir/"
  if ! sed -i "$expression" "$dir/$file" || cmp -s "$file" "$dir/$file"; then
    echo "$name: MISS (edit did not apply to $file)"
    misses=$((misses + 1))
    continue
  fi

  engine_sources="$(ls "$dir"/rtl/engine/*.sv)"
  defines=""
  if [[ "$name" == model_* ]]; then
    engine_sources="$ROOT/tb/engine/model_engine.sv"
    defines="+define+ENGINE_TB_STAND_IN"
  fi
  sources="$dir/rtl/pkg/rpc_pkg.sv $(ls "$dir"/rtl/common/*.sv | grep -v _pkg.sv) $(ls "$dir"/rtl/wrappers/*.sv)"
  sources="$sources $dir/tb/engine/em_dpi_pkg.sv $engine_sources $(ls "$dir"/rtl/host/*.sv)"
  sources="$sources $dir/tb/models/usb_bridge_model.sv $dir/tb/engine/engine_tb.sv"
  models="$dir/model/src/secded.cpp $dir/model/src/hashing.cpp $dir/model/src/engine_model.cpp $dir/model/dpi/engine_model_dpi.cpp"

  if ! verilator --binary --timing -j 0 --top-module engine_tb -Wno-fatal -Wno-lint -Wno-style \
       -Wno-TIMESCALEMOD $defines -I"$dir/tb/engine" -CFLAGS "-O1 -I$ROOT/$dir/model/src -I$ROOT/$dir/model/dpi" \
       -Mdir "$dir/obj" $sources $(realpath $models) > "$dir/build.log" 2>&1; then
    echo "$name: MISS (build failed, see $dir/build.log)"
    misses=$((misses + 1))
    continue
  fi

  # The stand-in answers in the cycle of its inputs, which changes every
  # stream of release 1, so its runs print their digests without checking.
  extra=""
  if [[ "$name" == model_* ]]; then extra="--plusarg audit_lag=0 --plusarg digest_generate"; fi
  python3 tb/engine/run_engine_tb.py --binary "$dir/obj/Vengine_tb" --log-dir "$dir/logs" $extra \
      --jobs "$JOBS" --timeout 900 --tests $scenarios > "$dir/runs.txt" 2>&1
  failed=$(grep -c " FAIL " "$dir/runs.txt")
  if [ "$failed" -gt 0 ]; then
    first=$(grep -h -m1 "ERROR" "$dir"/logs/*.log | head -1 | sed 's/^ *[0-9]* //' | cut -c1-150)
    echo "$name: caught by $failed of $(echo $scenarios | wc -w) scenarios: $first"
    caught=$((caught + 1))
  else
    echo "$name: MISS (every scenario passed)"
    misses=$((misses + 1))
  fi
done <<< "$MUTANTS"

echo "$caught passed, $misses failed"
[ "$misses" -eq 0 ]
