#!/usr/bin/env bash
# ==========================================================================
# scan_shift_sim.sh
# Shift-mode netlist simulation of the eight scan chains
# ==========================================================================

set -euo pipefail

repo=$(cd "$(dirname "$0")/.." && pwd)
work=$repo/build/checks/scan
log=$repo/build/checks/scan.log
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
trace_limit=300
compile_limit=900
run_limit=3600
chains=8

verdict=""

fail() {
  verdict="FAIL ($*)"
  echo "scan: $verdict"
  echo "scan: $verdict" >> "$log"
  exit 1
}

trap 'status=$?; [[ -n $verdict ]] || echo "scan: FAIL (script stopped with status $status)" | tee -a "$log"' EXIT

mkdir -p "$work"
: > "$log"

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
[[ $# -eq 1 ]] || fail "usage: scripts/scan_shift_sim.sh NETLIST"
netlist=$(realpath -e "$1" 2> /dev/null) || fail "no netlist at $1"
[[ -s $netlist ]] || fail "empty netlist $netlist"
grep -q '^module opp_slice\b' "$netlist" || fail "no module opp_slice in $netlist"

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

sram_models=("$repo"/sram/*.v)
[[ -s ${sram_models[0]} ]] || fail "no SRAM models in sram/"
echo "netlist $netlist" >> "$log"

# --------------------------------------------------------------------------
# Chains from the netlist
# --------------------------------------------------------------------------
# Each chain is traced from scan_out back to scan_in through buffers,
# inverters and the clamp's data input, and from every flop through SI.
# Every flop with a scan input must stand in exactly one chain.
rm -f "$work/chains.svh" "$work/chains.txt"
if ! timeout "$trace_limit" python3 - "$netlist" "$work" "$chains" > "$work/trace.log" 2>&1 << 'PY'
import re
import sys

netlist, folder, chains = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(netlist).read()
body = text[text.index(");") + 2:]

instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);",
                      re.S | re.M)
connection = re.compile(r"\.([A-Za-z0-9_]+)\(([^()]*)\)")
outputs = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def net_name(name):
    return name.strip().lstrip("\\").strip()


drivers = {}
cells = {}
for target, source in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
    name = f"assign {net_name(target)}"
    cells[name] = ("assign", {"A": net_name(source), "Y": net_name(target)})
    drivers[net_name(target)] = (name, "Y")
for match in instance.finditer(body):
    cell, name, pins = match.groups()
    if cell in ("wire", "input", "output", "inout", "assign"):
        continue
    connections = {pin: net_name(net) for pin, net in connection.findall(pins)}
    cells[name] = (cell, connections)
    for pin, net in connections.items():
        if pin in outputs and net:
            drivers[net] = (name, pin)

errors = []
lengths = []
inverted = []
chain_flops = []
with open(f"{folder}/chains.txt", "w") as report:
    for chain in range(chains):
        net = f"scan_out[{chain}]"
        flops = []
        visited = set()
        inversions = 0
        while True:
            if net == f"scan_in[{chain}]":
                break
            if net not in drivers:
                if flops:
                    errors.append(f"chain {chain} is cut at the scan input of {flops[-1]}, "
                                  f"{len(flops)} flops from scan_out")
                else:
                    errors.append(f"chain {chain} is cut before scan_out[{chain}]")
                break
            name, pin = drivers[net]
            if name in visited:
                errors.append(f"chain {chain} loops at {name.strip()}")
                break
            visited.add(name)
            cell, connections = cells[name]
            if cell == "assign" or cell.startswith(("BUF", "HB")):
                net = connections.get("A", "")
            elif cell.startswith("INV"):
                inversions += 1
                net = connections.get("A", "")
            elif cell.startswith("AND2") and "u_clamp" in name:
                net = connections.get("A", "")
            elif cell.startswith("SDFH") and pin == "QN":
                flops.append(name.lstrip("\\").strip())
                inversions += 1
                net = connections.get("SI", "")
            else:
                errors.append(f"chain {chain} passes {cell} {name.strip()} at net {net}")
                break
        flops.reverse()
        chain_flops.append(flops)
        lengths.append(len(flops))
        inverted.append(inversions % 2)
        print(f"chain {chain}: {len(flops)} flops, inversions {inversions}")
        report.write(f"chain {chain} {len(flops)} flops, inversions {inversions}\n")
        for stage, flop in enumerate(flops):
            report.write(f"  {stage} {flop}\n")

scan_flops = {name.lstrip("\\").strip() for name, (cell, connections) in cells.items()
              if "SI" in connections}
chained = [flop for stages in chain_flops for flop in stages]
if len(set(chained)) != len(chained):
    errors.append("a flop stands in two chains")
for flop in sorted(scan_flops - set(chained))[:5]:
    errors.append(f"scan flop {flop} is in no chain")

for error in errors:
    print(f"ERROR: {error}")
if errors:
    sys.exit(1)
if min(lengths) == 0:
    print("ERROR: a chain holds no flop")
    sys.exit(1)

with open(f"{folder}/chains.svh", "w") as include:
    include.write(f"localparam int CHAINS = {chains};\n\n")
    include.write("function automatic int chain_length(input int chain);\n  case (chain)\n")
    for chain, length in enumerate(lengths):
        include.write(f"    {chain}: return {length};\n")
    include.write("    default: return 0;\n  endcase\nendfunction\n\n")
    include.write("function automatic bit chain_inverted(input int chain);\n  case (chain)\n")
    for chain, flag in enumerate(inverted):
        include.write(f"    {chain}: return 1'b{flag};\n")
    include.write("    default: return 1'b0;\n  endcase\nendfunction\n")
PY
then
  cat "$work/trace.log" >> "$log"
  fail "chain trace failed: $(grep -m 1 '^ERROR' "$work/trace.log" | sed 's/^ERROR: //')"
fi
cat "$work/trace.log" >> "$log"

# --------------------------------------------------------------------------
# Testbench
# --------------------------------------------------------------------------
# Every chain shifts a random pattern for twice the length of the longest
# chain, and scan_out is compared from the cycle its first bit arrives.
cat > "$work/opp_slice_scan.sv" << 'SV'
// ==========================================================================
// opp_slice_scan.sv
// Shift of every scan chain of the slice netlist
// ==========================================================================

`timescale 1ns/1ps

module opp_slice_scan;

  localparam real HALF_NS     = 5.0;
  localparam int  POWER_LIMIT = 200;

  logic          clk;
  logic          rst_n;
  logic          ring_clk;
  logic          ring_rst_n;
  logic          cand_valid;
  wire           cand_ready;
  logic [135:0]  cand_data;
  wire           seq_valid;
  logic          seq_ready;
  wire  [47:0]   seq_data;
  logic          ring_in_valid;
  logic [32:0]   ring_in_data;
  wire           ring_out_valid;
  wire  [32:0]   ring_out_data;
  logic          pwr_req;
  wire           pwr_ack;
  logic [543:0]  bus_in;
  wire  [543:0]  bus_out;
  logic          scan_en;
  logic [7:0]    scan_in;
  wire  [7:0]    scan_out;

  opp_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .cand_data      (cand_data),
    .seq_valid      (seq_valid),
    .seq_ready      (seq_ready),
    .seq_data       (seq_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pwr_req        (pwr_req),
    .pwr_ack        (pwr_ack),
    .bus_in         (bus_in),
    .bus_out        (bus_out),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  `include "chains.svh"

  // Both clocks at 10 ns, in phase
  initial begin
    clk = 1'b0;
    forever #(HALF_NS) clk = ~clk;
  end

  always @(clk) ring_clk = clk;

  // ------------------------------------------------------------------------
  // Patterns
  // ------------------------------------------------------------------------
  localparam int MAX_LENGTH = 16384;

  bit pattern [CHAINS][2 * MAX_LENGTH + 1];
  int longest;
  int mismatches [CHAINS];
  int unknowns   [CHAINS];
  int first_bad  [CHAINS];

  // Bit n enters at the falling edge n and leaves at the falling edge n +
  // length, inverted once per inversion on the way.
  task automatic shift();
    int cycles;
    logic expected;
    cycles = 2 * longest;
    for (int n = 0; n < cycles + 1; n++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        int bit_index;
        length = chain_length(chain);
        bit_index = n - length;
        if (bit_index >= 0) begin
          expected = pattern[chain][bit_index] ^ chain_inverted(chain);
          if ($isunknown(scan_out[chain])) begin
            if (unknowns[chain] == 0 && mismatches[chain] == 0) first_bad[chain] = bit_index;
            unknowns[chain] = unknowns[chain] + 1;
          end else if (scan_out[chain] !== expected) begin
            if (unknowns[chain] == 0 && mismatches[chain] == 0) first_bad[chain] = bit_index;
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
        scan_in[chain] = pattern[chain][n];
      end
      if (n == 0) scan_en = 1'b1;
    end
  endtask

  // ------------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------------
  initial begin
    string failed;
    int waited;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    pwr_req = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cand_valid = 1'b0;
    cand_data = '0;
    seq_ready = 1'b1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    bus_in = '0;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_bad[chain] = -1;
      if (chain_length(chain) > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d longer than %0d", chain, MAX_LENGTH);
        $finish;
      end
      if (chain_length(chain) > longest) longest = chain_length(chain);
      for (int n = 0; n <= 2 * MAX_LENGTH; n++) pattern[chain][n] = 1'($urandom);
    end

    // Functional power-up, scan_en low
    repeat (4) @(posedge clk);
    @(negedge clk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    waited = 0;
    while (pwr_ack !== 1'b0) begin
      @(posedge clk);
      waited = waited + 1;
      if (waited > POWER_LIMIT) begin
        $display("SCAN FAIL pwr_ack did not fall after power-up");
        $finish;
      end
    end
    repeat (4) @(posedge clk);
    $display("%0.1f ns: parser powered up, shift of %0d cycles", $realtime, 2 * longest + 1);

    shift();

    failed = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d mismatches, %0d unknown, first at bit %0d",
               chain, chain_length(chain), chain_inverted(chain) ? "inverting" : "not inverting",
               mismatches[chain], unknowns[chain], first_bad[chain]);
      if (mismatches[chain] != 0 || unknowns[chain] != 0) begin
        if (failed.len() == 0) failed = $sformatf("%0d", chain);
        else failed = $sformatf("%s, %0d", failed, chain);
      end
    end
    if (failed.len() == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL chains %s", failed);
    $finish;
  end

endmodule
SV

# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------
# The kit has Verilog models of the RVT cells only. The L and SL cells have
# the same functions, so renamed copies of the RVT modules stand in for them.
cells=$work/asap7_cells.v
rvt_models=("$stdcell"/asap7sc7p5t_*_RVT_*.v)
[[ ${#rvt_models[@]} -eq 5 && -s ${rvt_models[0]} && -s $stdcell/empty.v ]] ||
  fail "cell models missing in $stdcell"
{
  cat "${rvt_models[@]}" "$stdcell/empty.v"
  for threshold in L SL; do
    awk '/^module [A-Za-z0-9_]+_ASAP7_75t_R/ { copy = 1 } copy { print } /^endmodule/ { copy = 0 }' \
      "${rvt_models[@]}" "$stdcell/empty.v" |
      sed -E "s/_ASAP7_75t_R([ (;])/_ASAP7_75t_${threshold}\1/"
  done
} > "$cells"

# --------------------------------------------------------------------------
# Compile and run
# --------------------------------------------------------------------------
start=$SECONDS
if ! timeout "$compile_limit" iverilog -g2012 -o "$work/scan.vvp" -s opp_slice_scan -I "$work" \
     "$work/opp_slice_scan.sv" "$netlist" "$cells" "${sram_models[@]}" > "$work/compile.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/compile.log" | tail -n 20 >> "$log"
  fail "compilation failed, see $work/compile.log"
fi
compiled=$SECONDS
echo "compile time $((compiled - start)) s" >> "$log"

set +e
timeout "$run_limit" vvp -n "$work/scan.vvp" > "$work/run.log" 2>&1
status=$?
set -e
cat "$work/run.log" >> "$log"
echo "run time $((SECONDS - compiled)) s" >> "$log"

[[ $status -ne 124 ]] || fail "simulation timed out after $run_limit s"
[[ $status -eq 0 ]] || fail "simulator exit status $status"

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------
[[ $(grep -c '^SCAN ' "$work/run.log") -eq 1 ]] || fail "no verdict in the simulation output"
result=$(grep '^SCAN ' "$work/run.log")

case $result in
  "SCAN PASS")
    verdict=PASS
    echo "scan: PASS"
    echo "scan: PASS" >> "$log"
    ;;
  "SCAN FAIL "*)
    fail "${result#SCAN FAIL }"
    ;;
  *)
    fail "unparsed verdict: $result"
    ;;
esac
