#!/bin/sh
# Four-state reset simulation of elara_mc in Icarus (RTL from RTL_DIR, default
# rtl). Extra arguments go to vvp
# (+skip_reset=core, txphy, rxphy or ring leaves that reset unasserted).
set -eu

cd "$(dirname "$0")/.."
out=${OUT:-build/reset_sim}
rtl_dir=${RTL_DIR:-rtl}
mkdir -p "$out"
export TMPDIR=/tmp

fail() {
  echo "RESET SIM FAIL: $1"
  exit 1
}

# Icarus cannot elaborate parts of the RTL (packed arrays indexed by a variable,
# packed array parameters), so yosys writes it out as plain Verilog first. The
# netlist keeps every register and its reset, and the muxes that proc builds
# propagate X at least as far as the RTL's if statements would.
cat > "$out/black_boxes.v" <<'END'
(* blackbox *) module ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK); endmodule
(* blackbox *) module fakeram_256x64 (input clk, input ce_in, input we_in, input [7:0] addr_in,
  input [63:0] wd_in, output [63:0] rd_out); endmodule
(* blackbox *) module fakeregfile_128x64 (input rclk, input ren_in, input [6:0] raddr_in,
  output [63:0] rdata_out, input wclk, input wen_in, input [6:0] waddr_in, input [63:0] wdata_in,
  input [63:0] wmask_in); endmodule
END

rtl_files="$rtl_dir/elara_pkg.sv $(ls "$rtl_dir"/*.sv | grep -v "^$rtl_dir/elara_pkg.sv\$" | tr '\n' ' ')"
yosys -q -l "$out/yosys.log" -p "
  read_verilog $out/black_boxes.v
  read_slang --top elara_mc $rtl_files
  hierarchy -check -top elara_mc
  proc
  bwmuxmap
  bmuxmap
  demuxmap
  opt_clean
  write_verilog -noattr $out/elara_mc_rtl.v
" > /dev/null 2>&1 || { tail -n 20 "$out/yosys.log"; fail "yosys could not read the RTL"; }

# clock gate model, taken from the kit at run time
kit="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell"
awk '/^primitive altos_latch \(/,/^endprimitive/' "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$out/icg_model.v"
awk '/^module ICGx2_ASAP7_75t_R /,/^endmodule/' "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  | sed 's/ICGx2_ASAP7_75t_R/ICGx2_ASAP7_75t_L/' >> "$out/icg_model.v"

# The kit has only the RVT view, and the LVT cell behaves the same.
grep -q '^module ICGx2_ASAP7_75t_L ' "$out/icg_model.v" || fail "clock gate model not found in $kit"
grep -q '^endprimitive' "$out/icg_model.v" || fail "latch primitive not found in $kit"

iverilog -g2012 -s reset_sim_tb -o "$out/reset_sim.vvp" \
  tests/reset_sim_tb.sv "$out/elara_mc_rtl.v" sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv \
  "$out/icg_model.v" > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; fail "compile"; }

vvp -n "$out/reset_sim.vvp" "$@" > "$out/reset_sim.log" 2>&1 || true
cat "$out/reset_sim.log"

grep -q '^RESET SIM FAIL' "$out/reset_sim.log" && exit 1
grep -q '^RESET SIM PASS$' "$out/reset_sim.log" || fail "no verdict from the simulation"
exit 0
