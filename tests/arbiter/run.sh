#!/usr/bin/env bash
# Proof of the output arbiter

set -uo pipefail
cd "$(dirname "$0")/../.."

# proof: the RTL must pass; mutant: a copy with last_grant[1] stuck at 0 must fail
mode=${1:?proof or mutant}
work=build/arbiter/$mode
source=rtl/top/bitstream_assembler.v

if ! command -v sby > /dev/null; then
    echo "arbiter_proof: sby is not installed, so nothing was proved"
    exit 1
fi

rm -rf "$work"
mkdir -p "$work"
cp tests/arbiter/arbiter.sby tests/arbiter/arbiter_properties.sv tests/arbiter/byte_staging_ports.v "$work"/
cp "$source" "$work"/

# Hold the pointer's upper bit at 0 in the copy
if [ "$mode" = mutant ]; then
    sed -i "s/last_grant <= grant;/last_grant <= {1'b0, grant[0]};/" "$work/bitstream_assembler.v"
    changed=$(diff "$source" "$work/bitstream_assembler.v" | grep -c '^>')
    if [ "$changed" -ne 1 ]; then
        echo "arbiter_proof: the mutant changed $changed lines of $source, expected 1"
        exit 1
    fi
    echo "arbiter_proof: mutant applied, $(grep -n "last_grant <= {1'b0" "$work/bitstream_assembler.v" | tr -s ' ')"
fi

# Prove, and read the verdict from the job's status
echo "arbiter_proof: proving the copy of $source in $work"
(cd "$work" && sby -f arbiter.sby > sby.log 2>&1)
status=$(cut -d' ' -f1 "$work/arbiter/status" 2>/dev/null)
grep -E "summary: .*(returned|failed assertion)" "$work/sby.log" | sed 's/^SBY [0-9:]* //'
echo "arbiter_proof: status ${status:-none}"

if [ "$mode" = mutant ]; then
    if [ "$status" = FAIL ]; then
        echo "arbiter_proof: PASS, the mutant fails the proof"
        exit 0
    fi
    echo "arbiter_proof: FAIL, the mutant was not refuted"
    exit 1
fi
if [ "$status" = PASS ]; then
    echo "arbiter_proof: PASS, every grant is the first ready engine after the last one"
    exit 0
fi
echo "arbiter_proof: FAIL, the proof did not pass"
exit 1
