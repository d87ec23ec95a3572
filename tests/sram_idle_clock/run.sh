#!/usr/bin/env bash
# SRAM idle clock check on wrong inputs

set -uo pipefail
cd "$(dirname "$0")/../.."
work=$(mktemp -d /tmp/test_sram_idle_clock.XXXXXX)
trap 'rm -rf "$work"' EXIT
misses=0

# Write an idle activity file with two macros
#   $1 path  $2 clock line of the second macro
write_saif() {
    cat > "$1" <<SAIF
(SAIFILE
 (DURATION 4020000)
 (INSTANCE bench
  (INSTANCE dut
    (INSTANCE u_store.g_macro[0].u_sram.u_macro
     (NET
      (clk (T0 4020000) (T1 0) (TZ 0) (TX 0) (TB 0) (TC 0))
      (ce_in (T0 4020000) (T1 0) (TZ 0) (TX 0) (TB 0) (TC 0))
     )
    )
    (INSTANCE u_engine0
     (INSTANCE u_bank.u_pair_a_high.u_macro
      (NET
       $2
      )
     )
    )
  )
 )
)
SAIF
}

# Expect one outcome of the check
#   $1 pass or fail  $2 label  then the check's arguments
expect() {
    local wanted=$1
    local label=$2
    shift 2
    echo "test_sram_idle_clock: $label, expecting $wanted"
    python3 scripts/sram_idle_clock.py "$@" > "$work/last.log" 2>&1
    local status=$?
    sed 's/^/    /' "$work/last.log"
    if { [ "$wanted" = pass ] && [ $status -eq 0 ]; } || { [ "$wanted" = fail ] && [ $status -ne 0 ]; }; then
        echo "test_sram_idle_clock: $label: as expected"
    else
        echo "test_sram_idle_clock: $label: MISSED, exit $status"
        misses=$((misses + 1))
    fi
}

write_saif "$work/stopped.saif" "(clk (T0 4020000) (T1 0) (TZ 0) (TX 0) (TB 0) (TC 0))"
write_saif "$work/running.saif" "(clk (T0 2012000) (T1 2008000) (TZ 0) (TX 0) (TB 0) (TC 8000))"
write_saif "$work/unknown.saif" "(clk (T0 0) (T1 0) (TZ 0) (TX 4020000) (TB 0) (TC 0))"
write_saif "$work/cut.saif" "(clk (T0 4020000) (T1 0)"
expect pass "both clocks stopped" --saif "$work/stopped.saif" --macros 2
expect fail "one clock running" --saif "$work/running.saif" --macros 2
expect fail "one clock unknown" --saif "$work/unknown.saif" --macros 2
expect fail "a clock line cut short" --saif "$work/cut.saif" --macros 2
expect fail "a macro missing" --saif "$work/stopped.saif" --macros 3
expect fail "no activity file" --saif "$work/missing.saif" --macros 2

if [ $misses -ne 0 ]; then
    echo "test_sram_idle_clock: $misses cases missed"
    exit 1
fi
echo "test_sram_idle_clock: PASS, the good input passed and every wrong input failed"
