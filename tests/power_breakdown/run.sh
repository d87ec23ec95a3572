#!/usr/bin/env bash
# The power breakdown on small written inputs: the good set must pass, each wrong one must fail

set -uo pipefail
cd "$(dirname "$0")/../.."
work=$(mktemp -d /tmp/test_power_breakdown.XXXXXX)
trap 'rm -rf "$work"' EXIT
misses=0

# A top with the clock trunk, four engine gates, one gate of its own, an ungated leaf, hclk,
# a hold buffer and an SRAM, and an engine with a gate, two registers and an SRAM
write_inputs() {
    local into=$1
    mkdir -p "$into/reports"
    cat > "$into/top.v" <<'EOF'
module leiria_ec (clk, hclk, d, q);
 input clk;
 input hclk;
 input d;
 output q;
 wire c0, g0, g1, g2, g3, e0, e1, e2, e3, t0, h0, n0;
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(c0));
 ICGx2_ASAP7_75t_R \u_engine_gate0.u_cell  (.ENA(d), .SE(n0), .CLK(c0), .GCLK(g0));
 ICGx2_ASAP7_75t_R \u_engine_gate1.u_cell  (.ENA(d), .SE(n0), .CLK(c0), .GCLK(g1));
 ICGx2_ASAP7_75t_R \u_engine_gate2.u_cell  (.ENA(d), .SE(n0), .CLK(c0), .GCLK(g2));
 ICGx2_ASAP7_75t_R \u_engine_gate3.u_cell  (.ENA(d), .SE(n0), .CLK(c0), .GCLK(g3));
 BUFx2_ASAP7_75t_R clkbuf_1_g0 (.A(g0), .Y(e0));
 BUFx2_ASAP7_75t_R clkbuf_1_g1 (.A(g1), .Y(e1));
 BUFx2_ASAP7_75t_R clkbuf_1_g2 (.A(g2), .Y(e2));
 BUFx2_ASAP7_75t_R clkbuf_1_g3 (.A(g3), .Y(e3));
 tile_engine u_engine0 (.clk(e0), .d(d));
 tile_engine u_engine1 (.clk(e1), .d(d));
 tile_engine u_engine2 (.clk(e2), .d(d));
 tile_engine u_engine3 (.clk(e3), .d(d));
 ICGx1_ASAP7_75t_R \clockgate$_1  (.ENA(d), .SE(n0), .CLK(c0), .GCLK(t0));
 SDFHx1_ASAP7_75t_R \u_store.data[0]$_DFFE_PP_  (.CLK(t0), .D(d), .SE(n0), .SI(n0), .QN(q));
 SDFHx1_ASAP7_75t_L \u_assembler.head[0]$_SDFFE_PP0P_  (.CLK(c0), .D(d), .SE(n0), .SI(n0), .QN(q));
 SDFHx1_ASAP7_75t_R \u_assembler.count[0]$_SDFF_PP0_  (.CLK(c0), .D(d), .SE(n0), .SI(n0), .QN(q));
 BUFx2_ASAP7_75t_SL clkbuf_0_hclk (.A(hclk), .Y(h0));
 SDFHx1_ASAP7_75t_R \u_ahb.state[0]$_SDFFE_PP0P_  (.CLK(h0), .D(d), .SE(n0), .SI(n0), .QN(q));
 BUFx2_ASAP7_75t_R hold1 (.A(d), .Y(n0));
 TIELOx1_ASAP7_75t_R tie0 (.L(n0));
 fakeram7_256x256 \u_store.g_macro[0].u_sram.u_macro  (.clk(c0), .ce_in(d), .we_in(d));
endmodule
EOF
    cat > "$into/engine.v" <<'EOF'
module tile_engine (clk, d);
 input clk;
 input d;
 wire c0, g0, n0;
 BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(c0));
 ICGx1_ASAP7_75t_R \clockgate$_1  (.ENA(d), .SE(n0), .CLK(c0), .GCLK(g0));
 SDFHx1_ASAP7_75t_R \u_path.row[0]$_DFFE_PP_  (.CLK(g0), .D(d), .SE(n0), .SI(n0), .QN(n0));
 SDFHx1_ASAP7_75t_SL \u_path.flag$_DFF_P_  (.CLK(c0), .D(d), .SE(n0), .SI(n0), .QN(n0));
 fakeram_256x128 \u_bank.u_pair_a_high.u_macro  (.clk(c0), .ce_in(d));
endmodule
EOF
    # The synthesis without the rst_n bound gates the head register
    cat > "$into/unbound.v" <<'EOF'
module leiria_ec (clk, hclk, d, q);
 input clk;
 input hclk;
 input d;
 output q;
 wire t0, t1, n0;
 ICGx1_ASAP7_75t_R \clockgate$_1  (.ENA(d), .SE(n0), .CLK(clk), .GCLK(t0));
 ICGx1_ASAP7_75t_R \clockgate$_2  (.ENA(d), .SE(n0), .CLK(clk), .GCLK(t1));
 DFFHQNx1_ASAP7_75t_R \u_store.data[0]$_DFFE_PP_  (.CLK(t0), .D(d), .QN(q));
 DFFHQNx1_ASAP7_75t_R \u_assembler.head[0]$_SDFFE_PP0P_  (.CLK(t1), .D(d), .QN(q));
 DFFHQNx1_ASAP7_75t_R \u_assembler.count[0]$_SDFF_PP0_  (.CLK(clk), .D(d), .QN(q));
 DFFHQNx1_ASAP7_75t_R \u_ahb.state[0]$_SDFFE_PP0P_  (.CLK(hclk), .D(d), .QN(q));
 tile_engine u_engine0 (.clk(clk), .d(d));
endmodule
EOF
    for name in top_SS top_TT top_FF engine_SS engine_TT engine_FF lib_SS lib_TT lib_FF func; do
        echo "placeholder" > "$into/$name.file"
    done
    # Activity: every SRAM clock toggles except engine 3's
    python3 - "$into" <<'EOF'
import sys
into = sys.argv[1]
def net(name, toggles):
    return f"      ({name} (T0 500) (T1 500) (TZ 0) (TX 0) (TB 0) (TC {toggles}))\n"
text = "(SAIFILE\n(SAIFVERSION \"2.0\")\n(DURATION 1000)\n (INSTANCE bench\n  (INSTANCE leiria_ec_tb\n   (INSTANCE dut\n"
text += "    (NET\n" + net("clk", 10) + "    )\n"
text += "    (INSTANCE u_store.g_macro[0].u_sram.u_macro\n     (NET\n" + net("clk", 10) + "     )\n    )\n"
for engine in range(4):
    text += f"    (INSTANCE u_engine{engine}\n     (INSTANCE u_bank.u_pair_a_high.u_macro\n      (NET\n"
    text += net("clk", 0 if engine == 3 else 10) + "      )\n     )\n    )\n"
text += "   )\n  )\n )\n)\n"
for window in ("idle", "workload"):
    open(f"{into}/{window}.saif", "w").write(text)
top = {"clkbuf_0_clk": "BUFx4_ASAP7_75t_R", "clkbuf_0_hclk": "BUFx2_ASAP7_75t_SL", "hold1": "BUFx2_ASAP7_75t_R",
       "tie0": "TIELOx1_ASAP7_75t_R", "clockgate$_1": "ICGx1_ASAP7_75t_R",
       "u_store.data[0]$_DFFE_PP_": "SDFHx1_ASAP7_75t_R", "u_assembler.head[0]$_SDFFE_PP0P_": "SDFHx1_ASAP7_75t_L",
       "u_assembler.count[0]$_SDFF_PP0_": "SDFHx1_ASAP7_75t_R", "u_ahb.state[0]$_SDFFE_PP0P_": "SDFHx1_ASAP7_75t_R",
       "u_store.g_macro[0].u_sram.u_macro": "fakeram7_256x256"}
for index in range(4):
    top[f"u_engine_gate{index}.u_cell"] = "ICGx2_ASAP7_75t_R"
    top[f"clkbuf_1_g{index}"] = "BUFx2_ASAP7_75t_R"
engine = {"clkbuf_0_clk": "BUFx2_ASAP7_75t_R", "clockgate$_1": "ICGx1_ASAP7_75t_R",
          "u_path.row[0]$_DFFE_PP_": "SDFHx1_ASAP7_75t_R", "u_path.flag$_DFF_P_": "SDFHx1_ASAP7_75t_SL",
          "u_bank.u_pair_a_high.u_macro": "fakeram_256x128"}
rows = list(top.items()) + [(f"u_engine{index}/{name}", cell) for index in range(4) for name, cell in engine.items()]
for window in ("idle", "workload"):
    lines = ["# instance cell internal_w switching_w leakage_w total_w"]
    total = 0.0
    for name, cell in rows:
        values = (1e-5, 2e-6, 1e-8, 1e-5 + 2e-6 + 1e-8)
        total += values[3]
        lines.append(f"{name} {cell} " + " ".join(repr(value) for value in values))
    lines.append(f"# end {len(rows)} instances, design total {total:.9e} W")
    open(f"{into}/reports/power_{window}.txt", "w").write("\n".join(lines) + "\n")
    open(f"{into}/reports/power_{window}.log", "w").write("TARGETS-ACTIVITY 1000 0\n")
groups = ["top_registers_clk", "top_registers_hclk", "engine_registers", "engine_gates_clk", "engine_gates_gclk",
          "engine_icgs", "top_icgs_clk", "top_icgs_hclk", "top_srams", "engine_srams"]
for corner in ("SS", "TT", "FF"):
    lines = ["# corner group pins min_ps mean_ps max_ps earliest_pin latest_pin"]
    lines += [f"{corner} {group} 4 100.0 200.0 300.0 a/CLK b/CLK" for group in groups]
    lines.append(f"# end {len(groups)} groups")
    open(f"{into}/reports/latency_{corner}.txt", "w").write("\n".join(lines) + "\n")
EOF
}

# Run the breakdown on the reports in the folder, and keep its output
check() {
    local label=$1
    local into=$2
    shift 2
    echo "test_power_breakdown: $label"
    python3 scripts/power_breakdown.py --top-netlist "$into/top.v" --engine-netlist "$into/engine.v" \
        --top-spef SS="$into/top_SS.file" --top-spef TT="$into/top_TT.file" --top-spef FF="$into/top_FF.file" \
        --engine-spef SS="$into/engine_SS.file" --engine-spef TT="$into/engine_TT.file" \
        --engine-spef FF="$into/engine_FF.file" --libs SS="$into/lib_SS.file" --libs TT="$into/lib_TT.file" \
        --libs FF="$into/lib_FF.file" --saif idle="$into/idle.saif" --saif workload="$into/workload.saif" \
        --sdc "$into/func.file" --unbound-synth "$into/unbound.v" --work "$into/reports" --reuse-reports "$@" \
        > "$into/check.log" 2>&1
    local status=$?
    sed 's/^/    /' "$into/check.log"
    return $status
}

# Expect a failure with the given message
expect_failure() {
    local label=$1
    local into=$2
    local message=$3
    if check "$label, expecting a failure" "$into"; then
        echo "test_power_breakdown: $label: MISS, the breakdown passed"
        misses=$((misses + 1))
    elif grep -q -F -- "$message" "$into/check.log"; then
        echo "test_power_breakdown: $label: failed as expected"
    else
        echo "test_power_breakdown: $label: MISS, it failed without \"$message\""
        misses=$((misses + 1))
    fi
}

# The good set
write_inputs "$work/good"
if check "good inputs" "$work/good" && grep -q "^SRAMs of the engines: 4, .* on 3$" "$work/good/check.log" \
    && grep -q "^all  *3  *1  *1  *1  *0 " "$work/good/check.log"; then
    echo "test_power_breakdown: good inputs: passed with the expected tables"
else
    echo "test_power_breakdown: good inputs: MISS, the breakdown failed or gave other tables"
    misses=$((misses + 1))
fi

# An instance-power file cut short
write_inputs "$work/cut"
head -n 20 "$work/cut/reports/power_idle.txt" > "$work/cut/short" && mv "$work/cut/short" "$work/cut/reports/power_idle.txt"
expect_failure "instance power cut short" "$work/cut" "the file is cut short"

# A clock reaching a cell the breakdown cannot classify
write_inputs "$work/clock"
sed -i 's/TIELOx1_ASAP7_75t_R tie0 (.L(n0));/NAND2x1_ASAP7_75t_R mux0 (.A(c0), .B(d), .Y(n0));/' "$work/clock/top.v"
expect_failure "clock into a NAND2" "$work/clock" "which the breakdown cannot classify"

# A line of the netlist that is no statement the breakdown reads
write_inputs "$work/line"
sed -i 's/^ tile_engine u_engine3 (.clk(e3), .d(d));/ tile_engine u_engine3 (.clk(e3), d);/' "$work/line/top.v"
expect_failure "unparsed netlist line" "$work/line" "unparsed connections"

# A latency report without one of its sections
write_inputs "$work/section"
sed -i '/ engine_gates_clk /d' "$work/section/reports/latency_FF.txt"
expect_failure "latency section missing" "$work/section" "has no section for engine_gates_clk"

# A missing input
write_inputs "$work/missing"
rm "$work/missing/workload.saif"
expect_failure "missing activity" "$work/missing" "missing or empty inputs"

if [ $misses -eq 0 ]; then
    echo "test_power_breakdown: PASS, the good inputs passed and every wrong input failed"
    exit 0
fi
echo "test_power_breakdown: FAIL, $misses misses"
exit 1
