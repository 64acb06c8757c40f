#!/bin/sh
set -e
cd "$(dirname "$0")/../.."

bench=tb/eelpout_iqc_tb.sv
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Memory i gets bit 3i + 1 stuck, on port A at 1 for even i and on port B at
# 0 for odd i, so that the ten faults cover both ports and both values.
index=0
for memory in cap_buf0 cap_buf1 cap_buf2 cap_buf3 fft_bank0 fft_bank1 acc_re acc_im acc_up acc_lo; do
    bit=$((3 * index + 1))
    if [ $((index % 2)) -eq 0 ]; then
        port=A; signal=a_dout; value=1
    else
        port=B; signal=b_dout; value=0
    fi

    awk -v memory="$memory" -v signal="$signal" -v bit="$bit" -v value="$value" '
        /^    \/\/ PORT REQUESTS$/ && !done {
            print "    // deliberate test bug: a stuck read-data bit of " memory
            print "    initial force dut." memory "." signal "[" bit "] = 1'\''b" value ";"
            print ""
            done = 1
        }
        { print }
        END { if (!done) exit 1 }
    ' "$bench" > "$work/bench.sv"

    patch_file=tests/faults/sram_$memory.patch
    {
        echo "deliberate test bug: bit $bit of the port $port read data of $memory stuck at $value"
        echo "Written by tests/faults/make_sram_faults.sh."
        echo
        diff -u --label "a/$bench" --label "b/$bench" "$bench" "$work/bench.sv" || true
    } > "$patch_file"
    index=$((index + 1))
done
