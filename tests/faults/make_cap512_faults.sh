#!/bin/sh
set -e
cd "$(dirname "$0")/../.."

bench=tb/eelpout_iqc_tb.sv
model=u_macro.i_SRAM_2P_behavioral_bm_bist
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# $1 patch name, $2 first line, $3 file with the lines to insert
write_patch() {
    awk -v lines="$3" '
        /^    \/\/ PORT REQUESTS$/ && !done {
            while ((getline line < lines) > 0)
                print line
            print ""
            done = 1
        }
        { print }
        END { if (!done) exit 1 }
    ' "$bench" > "$work/bench.sv"

    patch_file=tests/faults/$1.patch
    {
        echo "deliberate test bug: $2"
        echo "Written by tests/faults/make_cap512_faults.sh."
        echo
        diff -u --label "a/$bench" --label "b/$bench" "$bench" "$work/bench.sv" || true
    } > "$patch_file"
}

# STUCK CELLS
# One cell in each half of each capture macro. The model keeps its words in
# mem_arr, so the bit is set back whenever its word changes, and every read
# returns the stuck value.
for fault in "cap_buf01 low 37 5 1" "cap_buf01 high 421 18 0" "cap_buf23 low 200 29 0" "cap_buf23 high 346 11 1"; do
    set -- $fault
    memory=$1 half=$2 address=$3 bit=$4 value=$5
    word="dut.$memory.$model.mem_arr[$address]"
    {
        echo "    // deliberate test bug: a stuck cell of $memory"
        echo "    always @($word)"
        echo "        $word[$bit] = 1'b$value;"
    } > "$work/lines.sv"
    write_patch "cap512_cell_${memory}_$half" \
        "bit $bit of word $address of $memory stuck at $value, in the $half half" "$work/lines.sv"
done

# STUCK OUTPUT BIT
{
    echo "    // deliberate test bug: a stuck read-data bit of cap_buf23"
    echo "    initial force dut.cap_buf23.b_dout[22] = 1'b0;"
} > "$work/lines.sv"
write_patch cap512_dout_cap_buf23 "bit 22 of the port B read data of cap_buf23 stuck at 0" "$work/lines.sv"

# ADDRESS BIT 8
# Both ports, functional and BIST, pass through the model's address muxes.
{
    echo "    // deliberate test bug: cap_buf01 ignores address bit 8"
    echo "    initial force dut.cap_buf01.$model.A_ADDR_MUX[8] = 1'b0;"
    echo "    initial force dut.cap_buf01.$model.B_ADDR_MUX[8] = 1'b0;"
} > "$work/lines.sv"
write_patch cap512_addr8_cap_buf01 "cap_buf01 ignores address bit 8, so its two halves alias" "$work/lines.sv"
