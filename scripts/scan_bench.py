#!/usr/bin/env python3
# Scan shift testbench

import argparse
import random
import re
import sys
from pathlib import Path
from string import Template

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def fail(message):
    sys.exit(f"scan bench: {message}")


def read_chains(path):
    if not Path(path).is_file():
        fail(f"no chain file {path}")
    chains = []
    chain = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "chain":
            if chain is not None:
                fail(f"{where}: chain {chain['name']} has no end")
            fields = dict(zip(words[2::2], words[3::2]))
            if len(words) != 8 or set(fields) != {"clock", "in", "out"}:
                fail(f"{where}: expected 'chain N clock CLK in PORT out PORT'")
            chain = {"name": words[1], "clock": fields["clock"], "in": fields["in"],
                     "out": fields["out"], "flops": []}
        elif words[0] == "end":
            if chain is None or not chain["flops"]:
                fail(f"{where}: end without a chain or with no flops")
            chains.append(chain)
            chain = None
        elif chain is None or len(words) != 1:
            fail(f"{where}: expected one flop name inside a chain")
        else:
            chain["flops"].append(words[0].lstrip("\\"))
    if chain is not None:
        fail(f"{path}: chain {chain['name']} has no end")
    if not chains:
        fail(f"{path}: no chains")
    return chains


# Take the chains of a partition's instance, with their port bits moved up by first
def partition_chains(spec):
    instance, _, rest = spec.partition("=")
    path, _, first = rest.rpartition(":")
    if not instance or not path or not first.isdigit():
        fail(f"expected INSTANCE=CHAINS:FIRST, not {spec}")

    def shifted(port):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if not match:
            fail(f"{path}: port {port} is not one bit of a bus")
        return f"{match.group(1)}[{int(match.group(2)) + int(first)}]"

    return [{"name": f"{instance}.{chain['name']}", "clock": chain["clock"], "in": shifted(chain["in"]),
             "out": shifted(chain["out"]), "flops": [f"{instance}/{flop}" for flop in chain["flops"]]}
            for chain in read_chains(path)]


def read_netlist(path, top):
    text = Path(path).read_text()
    match = re.search(rf"^\s*module\s+{re.escape(top)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path}: no module {top}")
    body = match.group(1)

    # Collect the ports with their widths
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)

    # Collect the cell of every instance
    cells = {}
    for cell, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
        if cell not in KEYWORDS:
            cells[name.lstrip("\\")] = cell
    return ports, cells


def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


# Split a flop name at its partition instance, as in u_corr0/NAME
def flop_path(name, cells):
    instance, _, rest = name.partition("/")
    return [instance, rest] if rest and instance in cells and name not in cells else [name]


def port_base(name):
    return re.sub(r"\[\d+\]$", "", name)


# Copy the cell models with a delay on every storage output
# Q and Q_N change 0.1 ns after the edge, because with zero-delay cells a flop behind more clock
# buffers than its neighbour could take the neighbour's new value.
def write_cells(sources, out):
    text = []
    delayed = 0
    for source in sources:
        for line in Path(source).read_text().splitlines():
            fixed = re.sub(r"^(\s*buf)\s*\((Q|Q_N),", r"\1 #0.1 (\2,", line)
            delayed += fixed != line
            text.append(fixed)
    if delayed == 0:
        fail("no storage output found in the cell models")
    out.write_text("\n".join(text) + "\n")
    return delayed


BENCH = Template("""\
// Scan shift test of $top

`timescale 1ns/10ps

module scan_tb;

  localparam real PERIOD = $period;
  localparam int CHAINS = $count;
  localparam int LONGEST = $longest;
  localparam int SHIFTS = $shifts;
  localparam int SAMPLES = 16;
  localparam int MAX_REPORTS = 20;

  // shift clock, first rising edge half a period in
  logic shift_clk = 1'b0;
  always #(PERIOD / 2) shift_clk = ~shift_clk;

  // ports
$ports

  $top dut (
$connections
  );

  // chains, bit n of a pattern enters before rising edge n
  string chain_name [CHAINS] = '{$names};
  int length [CHAINS] = '{$lengths};
  int offset [CHAINS] = '{$offsets};
  string flop_name [] = '{$flop_names};
  logic [SHIFTS-1:0] pattern [CHAINS];
  logic [CHAINS-1:0] chain_out;

$outputs

  // results
  int first_bad [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int reports = 0;

  // check one flop after rising edge n
  function automatic void check_flop(int n, int chain, int position, logic value);
    if (value !== pattern[chain][n - position] && (first_bad[chain] < 0 || position < first_bad[chain]))
      first_bad[chain] = position;
  endfunction

  task automatic check_flops(int n);
$flop_checks
  endtask

  initial begin
    int failures;
$patterns
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      first_bad[c] = -1;
      compared[c] = 0;
      wrong[c] = 0;
    end
    $$display("scan sim: %0d chains, longest %0d flops, %0d shifts at %0.1f ns", CHAINS, LONGEST, SHIFTS, PERIOD);

    for (int n = 0; n <= SHIFTS; n++) begin

      // compare what rising edge n - 1 shifted out
      for (int c = 0; c < CHAINS; c++) begin
        automatic int bit_index = n - length[c];
        if (bit_index >= 0) begin
          compared[c]++;
          if (chain_out[c] !== pattern[c][bit_index]) begin
            wrong[c]++;
            reports++;
            if (reports <= MAX_REPORTS)
              $$display("scan sim: chain %s after shift %0d: out %b, expected %b",
                       chain_name[c], n - 1, chain_out[c], pattern[c][bit_index]);
          end
        end
      end
      if (n > LONGEST && n <= LONGEST + SAMPLES)
        check_flops(n - 1);
      if (n > 0 && n % 500 == 0)
        $$display("scan sim: %0d shifts", n);
      if (n == SHIFTS)
        break;

      // drive bit n, shift at rising edge n, look at the falling edge
$drives
      @(posedge shift_clk);
      @(negedge shift_clk);
    end

    // report each chain
    for (int c = 0; c < CHAINS; c++) begin
      $$display("scan sim: chain %s, %0d flops, %0d bits compared, %0d wrong",
               chain_name[c], length[c], compared[c], wrong[c]);
      if (first_bad[c] >= 0)
        $$display("scan sim: chain %s: flop %0d, %s, is the first to hold a wrong bit",
                 chain_name[c], first_bad[c], flop_name[offset[c] + first_bad[c]]);
      if (wrong[c] > 0 || first_bad[c] >= 0 || compared[c] == 0)
        failures++;
    end
    if (failures == 0)
      $$display("SCAN SIM PASS");
    else
      $$error("SCAN SIM FAIL: %0d of %0d chains", failures, CHAINS);
    $$finish;
  end

endmodule
""")


def write_bench(args, chains, ports, cells, out):
    longest = max(len(chain["flops"]) for chain in chains)
    shifts = 2 * longest + 32
    generator = random.Random(args.seed)
    holds = dict(hold.split("=", 1) for hold in args.hold)
    clocks = {chain["clock"] for chain in chains}
    for name in sorted(set(holds) | clocks | {port_base(chain["in"]) for chain in chains}
                       | {port_base(chain["out"]) for chain in chains}):
        if name not in ports:
            fail(f"{args.netlist} has no port {name}")

    # Tie every input that is not a clock, a scan input or held
    declarations = []
    for name, (direction, width) in ports.items():
        vector = f" [{width - 1}:0]" if width > 1 else ""
        if name in clocks:
            declarations.append(f"  wire{vector} {name} = shift_clk;")
        elif direction == "input":
            declarations.append(f"  logic{vector} {name} = '{holds.get(name, '0')};")
        else:
            declarations.append(f"  wire{vector} {name};")

    offsets = [sum(len(chain["flops"]) for chain in chains[:index]) for index in range(len(chains))]
    patterns = []
    for index in range(len(chains)):
        bits = "".join(str(generator.randint(0, 1)) for _ in range(shifts))
        patterns.append(f"    pattern[{index}] = {shifts}'b{bits[::-1]};")
    flop_checks = []
    for index, chain in enumerate(chains):
        for position, flop in enumerate(chain["flops"]):
            path = ".".join(identifier(part) for part in flop_path(flop, cells))
            flop_checks.append(f"    check_flop(n, {index}, {position}, dut.{path}.Q);")

    text = BENCH.substitute(
        top=args.top,
        period=args.period_ns,
        count=len(chains),
        longest=longest,
        shifts=shifts,
        ports="\n".join(declarations),
        connections=",\n".join(f"    .{name}({name})" for name in ports),
        names=", ".join(f'"{chain["name"]}"' for chain in chains),
        lengths=", ".join(str(len(chain["flops"])) for chain in chains),
        offsets=", ".join(map(str, offsets)),
        flop_names=", ".join(f'"{flop}"' for chain in chains for flop in chain["flops"]),
        outputs="\n".join(f"  assign chain_out[{index}] = {chain['out']};" for index, chain in enumerate(chains)),
        patterns="\n".join(patterns),
        flop_checks="\n".join(flop_checks),
        drives="\n".join(f"      {chain['in']} = pattern[{index}][n];" for index, chain in enumerate(chains)),
    )
    out.write_text(text)
    return shifts


def main():
    parser = argparse.ArgumentParser(description="Write a scan shift testbench for a stitched netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True,
                        help="a line 'chain N clock CLK in PORT out PORT', then one flop instance a line from the "
                             "scan input on (PARTITION/FLOP for a flop of a partition's instance), then 'end'")
    parser.add_argument("--cells", nargs="+", required=True, help="cell models, storage cells get a delay on Q")
    parser.add_argument("--models", nargs="*", action="extend", default=[],
                        help="further models and netlists, such as the SRAMs and the partitions")
    parser.add_argument("--partition", action="append", default=[],
                        help="INSTANCE=CHAINS:FIRST, the chains of a partition's instance, whose scan port bits "
                             "start at bit FIRST of the top's")
    parser.add_argument("--hold", action="append", default=[], help="input held at a value, PORT=0|1")
    parser.add_argument("--period-ns", type=float, default=40.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    chains = read_chains(args.chains)
    for spec in args.partition:
        chains += partition_chains(spec)
    ports, cells = read_netlist(args.netlist, args.top)
    print(f"scan bench: {args.netlist}, {len(ports)} ports, {len(cells)} instances")

    # Check every listed flop before simulating
    seen = set()
    for chain in chains:
        for flop in chain["flops"]:
            if flop_path(flop, cells)[0] not in cells:
                fail(f"chain {chain['name']}: {flop} is not an instance of {args.top}")
            if flop in seen:
                fail(f"chain {chain['name']}: {flop} appears twice")
            seen.add(flop)
        print(f"scan bench: chain {chain['name']} on {chain['clock']}, {chain['in']} to {chain['out']}, "
              f"{len(chain['flops'])} flops")
    scan_flops = [name for name, cell in cells.items() if re.match(r"sg13g2_sdf", cell)]
    left_out = [name for name in scan_flops if name not in seen]
    inside = sum(len(flop_path(flop, cells)) > 1 for flop in seen)
    print(f"scan bench: {len(seen) - inside} of {len(scan_flops)} scan flops of {args.top} are in a chain, "
          f"and {inside} flops of partitions")
    for name in left_out[:10]:
        print(f"scan bench: not in a chain: {name}")
    if left_out:
        fail(f"{len(left_out)} scan flops are in no chain")

    delayed = write_cells(args.cells, out / "cells.v")
    shifts = write_bench(args, chains, ports, cells, out / "scan_tb.sv")
    files = [str(Path(args.netlist).resolve()), str((out / "cells.v").resolve())]
    files += [str(Path(model).resolve()) for model in args.models]
    files.append(str((out / "scan_tb.sv").resolve()))
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"scan bench: {delayed} storage outputs delayed, {shifts} shifts, bench in {out}")


if __name__ == "__main__":
    main()
