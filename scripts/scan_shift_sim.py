#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a routed netlist and check what leaves it.

Each chain's length and inversion come from the stitch reports. With scan_en held at 1 the bit
applied before edge t must leave scan_out just before edge t + length, inverted when the chain
is odd in length. The simulation is Icarus on the kit's cell models and the macro model.

A top chain 4P+b may run through u_stageP's chain b and then a segment of the top's own flops.
The top's report then gives the segment and the partition chain, which must agree with the
partition's own report, and the chain is shifted at their sum.

Midway the clock stops, scan_en falls and rises again, and the chains must keep their bits. The
bench asserts that no clock edge comes sooner after a change of scan_en than the multicycle
window that the level's constraints give its paths in the flow.
"""

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_MODELS = sorted((FLOW_HOME / "platforms/asap7/verilog/stdcell").glob("asap7sc7p5t_*_TT_*.v"))
MACRO_MODEL = ROOT / "macros/fakeregfile_128x64.sv"
SEGMENT_COLUMNS = ["top_flops", "top_inverted", "partition_pin", "partition_flops", "partition_inverted"]


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def read_report(path):
    """Chains as (chain, flops, inverted, segment), where segment is (top flops, top inverted,
    partition pin, partition flops, partition inverted) in a report with segment columns."""
    chains = []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["chain", "flops", "inverted"]:
        fail(f"{path}: not a scan chain report")
    header = lines[0].split("\t")
    segmented = header[5:] == SEGMENT_COLUMNS
    if len(header) != 5 and not segmented:
        fail(f"{path}: unknown columns {header}")
    for line in lines[1:]:
        fields = line.split("\t")
        if (len(fields) != len(header) or fields[2] not in ("yes", "no")
                or not fields[0].isdigit() or not fields[1].isdigit()):
            fail(f"{path}: cannot read line '{line}'")
        segment = None
        if segmented:
            top_flops, top_inverted, pin, partition_flops, partition_inverted = fields[5:]
            if (not top_flops.isdigit() or not partition_flops.isdigit()
                    or top_inverted not in ("yes", "no") or partition_inverted not in ("yes", "no")):
                fail(f"{path}: cannot read line '{line}'")
            segment = (int(top_flops), top_inverted == "yes", pin, int(partition_flops),
                       partition_inverted == "yes")
        chains.append((int(fields[0]), int(fields[1]), fields[2] == "yes", segment))
    if not chains:
        fail(f"{path}: no chains")
    return chains


def combine(chains, block, blocks):
    """Checks the top's segmented report against the partition's, chain by chain."""
    numbers = sorted(chain for chain, _, _, _ in chains)
    if numbers != list(range(4 * blocks + 4)):
        fail(f"the top's report has chains {numbers}, not 0 to {4 * blocks + 3}")
    lengths = {chain: (length, inverted) for chain, length, inverted, _ in block}
    for chain, length, inverted, segment in chains:
        top_flops, top_inverted, pin, partition_flops, partition_inverted = segment
        if top_flops < 1 or top_inverted != bool(top_flops % 2):
            fail(f"chain {chain}: a segment of {top_flops} flops given as inverted {top_inverted}")
        if chain < 4 * blocks:
            expected = f"u_stage{chain // 4}/scan_out[{chain % 4}]"
            if pin != expected:
                fail(f"chain {chain} runs out of {pin}, not {expected}")
            if (partition_flops, partition_inverted) != lengths[chain % 4]:
                fail(f"chain {chain}: {pin} given {partition_flops} flops, inverted {partition_inverted}, "
                     f"the partition's report {lengths[chain % 4]}")
        elif pin != "-" or partition_flops != 0:
            fail(f"chain {chain} has no partition ports, yet runs out of {pin}")
        if length != top_flops + partition_flops or inverted != (top_inverted != partition_inverted):
            fail(f"chain {chain}: {length} flops, inverted {inverted}, is not its segment and partition chain")
    return [(chain, length, inverted) for chain, length, inverted, _ in sorted(chains)]


def scan_en_window(sdc):
    text = sdc.read_text()
    period = re.search(r"create_clock\s.*-period\s+([0-9.]+)", text)
    cycles = re.search(r"set_multicycle_path\s+-setup\s+(\d+)\s+-from\s+\[get_ports scan_en\]", text)
    if not period or not cycles:
        fail(f"{sdc} gives no clock period or no setup multicycle on scan_en")
    return int(cycles.group(1)) * float(period.group(1)) / 1000


def write_netlist(odb, netlist):
    script = netlist.with_suffix(".tcl")
    script.write_text(
        f"read_db {odb}\n"
        f"write_verilog -remove_cells {{TAPCELL* FILLER* DECAP*}} {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not netlist.exists():
        fail(f"openroad could not write the netlist of {odb}:\n{result.stdout}{result.stderr}")


def write_bench(path, top, chains, cycles, seed, window, resume_early):
    width = len(chains)
    longest = max(length for _, length, _ in chains)
    generator = random.Random(seed)
    pattern = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(width)]
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  reg clk = 1'b0;",
        "  reg clock_run = 1'b1;",
        "  reg scan_en = 1'b1;",
        "  real scan_en_change = -1.0e6;",
        "  integer protocol_errors = 0;",
        f"  reg [{width - 1}:0] scan_in = 0;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  reg [{cycles - 1}:0] pattern [0:{width - 1}];",
        "  integer cycle;",
        "  integer chain;",
        "  integer errors = 0;",
        "  integer checked = 0;",
        f"  {top} dut (.clk(clk), .rst_n(1'b1), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));",
        "  always begin",
        "    #2 clk = clock_run;",
        "    #2 clk = 1'b0;",
        "  end",
        "",
        "  // The flow times scan_en over a multicycle window, so no edge may come sooner after it changes.",
        "  always @(scan_en) if ($realtime > 0) scan_en_change = $realtime;",
        "  always @(posedge clk)",
        f"    if ($realtime - scan_en_change < {window:.3f}) begin",
        "      protocol_errors = protocol_errors + 1;",
        f"      $display(\"SCAN_EN FAIL: clock edge %0.3f ns after scan_en changed, window {window:.3f} ns\", $realtime - scan_en_change);",
        "    end",
        "",
        "  initial begin",
    ]
    for chain in range(width):
        bits = "".join(str(bit) for bit in reversed(pattern[chain]))
        lines.append(f"    pattern[{chain}] = {cycles}'b{bits};")
    lines += [
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      #1;",
        f"      for (chain = 0; chain < {width}; chain = chain + 1) scan_in[chain] = pattern[chain][cycle];",
        "      @(posedge clk);",
        "      #0.5;",
        # Midway, scan_en drops and rises again with the clock stopped: the chains must keep
        # their bits, and the next edge comes a whole window after the change.
        f"      if (cycle == {cycles // 2}) begin",
        "        clock_run = 1'b0;",
        "        #0.5 scan_en = 1'b0;",
        "        #4 scan_en = 1'b1;",
        f"        #{1.0 if resume_early else 4.0} clock_run = 1'b1;",
        "      end",
    ]
    for chain, length, inverted in chains:
        lines += [
            f"      if (cycle >= {length}) begin",
            "        checked = checked + 1;",
            f"        if (scan_out[{chain}] !== (pattern[{chain}][cycle - {length - 1}] ^ 1'b{int(inverted)})) begin",
            "          errors = errors + 1;",
            f"          if (errors < 10) $display(\"chain {chain} cycle %0d: scan_out %b\", cycle, scan_out[{chain}]);",
            "        end",
            "      end",
        ]
    lines += [
        "    end",
        f"    if (errors == 0 && protocol_errors == 0 && checked == {sum(cycles - length for _, length, _ in chains)})",
        f"      $display(\"SCAN PASS: {width} chains, %0d bits checked, longest chain {longest}\", checked);",
        "    else",
        "      $display(\"SCAN FAIL: %0d of %0d bits wrong, %0d scan_en protocol errors\", errors, checked, protocol_errors);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--odb", required=True, help="database of the level under test")
    parser.add_argument("--report", required=True, help="stitch report of the level")
    parser.add_argument("--block-odb", help="database of the partition, for a top")
    parser.add_argument("--block-report", help="stitch report of the partition, for a top")
    parser.add_argument("--blocks", type=int, default=0, help="partition copies, four chains each")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sdc", required=True, help="the level's constraints, for the scan_en window")
    parser.add_argument("--resume-early", action="store_true",
                        help="restart the clock too soon after scan_en changes (a bad input)")
    args = parser.parse_args()
    window = scan_en_window(Path(args.sdc))

    chains = read_report(args.report)
    if args.blocks:
        if not (args.block_odb and args.block_report):
            fail("a top needs the partition's database and report")
        block = read_report(args.block_report)
        if sorted(chain for chain, _, _, _ in block) != [0, 1, 2, 3] or block[0][3] is not None:
            fail(f"the partition's report has chains {[chain for chain, _, _, _ in block]}, not 0 to 3")
        if chains[0][3] is not None:
            chains = combine(chains, block, args.blocks)
        else:
            # A top without segments numbers its own chains after the partitions' (16 to 19).
            if min(chain for chain, _, _, _ in chains) < 4 * args.blocks:
                fail(f"the top's chains must be numbered from {4 * args.blocks}, after the partitions'")
            chains = [(copy * 4 + chain, length, inverted)
                      for copy in range(args.blocks) for chain, length, inverted, _ in block] \
                + [(chain, length, inverted) for chain, length, inverted, _ in chains]
    else:
        if chains[0][3] is not None:
            fail("a report with segments needs the partition's database and report")
        chains = [(chain, length, inverted) for chain, length, inverted, _ in chains]

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    netlists = [out / f"{args.top}.v"]
    write_netlist(Path(args.odb).resolve(), netlists[0])
    if args.blocks:
        netlists.append(out / "block.v")
        write_netlist(Path(args.block_odb).resolve(), netlists[1])

    longest = max(length for _, length, _ in chains)
    bench = out / "scan_shift_tb.v"
    write_bench(bench, args.top, chains, 2 * longest + 50, args.seed, window, args.resume_early)

    # The kit ships models of its RVT cells only; LVT and SLVT cells share their function.
    models = []
    for flavour in ("R", "L", "SL"):
        for model in CELL_MODELS:
            copy = out / f"{model.stem}_{flavour}.v"
            copy.write_text(model.read_text().replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
            models.append(copy)

    image = out / "scan_shift.vvp"
    compile_run = subprocess.run(
        ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", str(bench), str(MACRO_MODEL)]
        + [str(netlist) for netlist in netlists] + [str(model) for model in models],
        capture_output=True, text=True)
    if compile_run.returncode != 0:
        fail(f"iverilog:\n{compile_run.stderr[-3000:]}")
    sim = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=1200)
    (out / "sim.log").write_text(sim.stdout + sim.stderr)
    print(sim.stdout.strip()[-2000:])
    if sim.returncode != 0 or "SCAN PASS" not in sim.stdout:
        fail(f"see {out / 'sim.log'}")


if __name__ == "__main__":
    main()
