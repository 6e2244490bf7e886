#!/usr/bin/env python3
# Share of core clock cycles in which each clock enable of the renderer is high, on one bench run
#
# Usage: enable_duty.py [--run PLUSARGS] [--jobs N] DESIGN_JSON OUT_DIR
#
# A harness around the bench counts, at every rising edge of the block's clock,
# the cycles in which each enable below is high, and prints the shares when the
# bench ends. Expressions name signals of the B0 RTL, so the same table reads
# B0's sources and those of its derivatives.

import argparse
import json
import os
import subprocess
import sys

LINE_BANKS = 7
DELAY_BANKS = 8
PYRAMID_BANKS = ["density1_even", "density1_odd", "density23_even", "density23_odd", "blur1", "blur23"]
LANES = 4

DUT = "tb.dut"
PYRAMID = DUT + ".u_pyramid_engine"


def enables():
    rows = []

    # Macro chip enables
    for bank in range(LINE_BANKS):
        path = f"{DUT}.u_line_bank_ring.g_bank[{bank}].u_bank"
        rows.append((f"ce line{bank}", f"{path}.read | {path}.write"))
    for name in PYRAMID_BANKS:
        path = f"{PYRAMID}.u_bank_{name}"
        rows.append((f"ce {name}", f"{path}.read | {path}.write"))
    for bank in range(DELAY_BANKS):
        path = f"{DUT}.u_delay_store.g_bank[{bank}].u_bank"
        rows.append((f"ce delay{bank}", f"{path}.read | {path}.write"))

    # Read hold loads
    for bank in range(LINE_BANKS):
        rows.append((f"read_fresh line{bank}", f"{DUT}.u_line_bank_ring.g_bank[{bank}].u_bank.read_fresh[0]"))
    for name in PYRAMID_BANKS:
        rows.append((f"read_fresh {name}", f"{PYRAMID}.u_bank_{name}.read_fresh[0]"))
    for bank in range(DELAY_BANKS):
        rows.append((f"read_fresh delay{bank}", f"{DUT}.u_delay_store.g_bank[{bank}].u_bank.read_fresh[0]"))

    # Pyramid engine: its gate, its step, and the loads of each level
    rows.append(("pyramid gate", f"~{DUT}.stall_pyramid | {DUT}.reset_pyramid"))
    rows.append(("pyramid step", f"{PYRAMID}.step"))
    for level in (1, 2, 3):
        window = f"{PYRAMID}.u_window{level}"
        rows.append((f"level{level} window turn", f"{window}.turn"))
        rows.append((f"level{level} window bottom load", f"{window}.step & {window}.bottom_load"))
        if level == 3:
            rows.append((f"level{level} window top load", f"{window}.step & {window}.top_load"))
        rows.append((f"level{level} window any load",
                     f"{window}.turn | ({window}.step & ({window}.bottom_load | {window}.top_load))"))
        rows.append((f"level{level} sums", f"{PYRAMID}.u_cascade.step & {PYRAMID}.u_cascade.sum_level{level}"))
    rows.append(("level1 collect", f"{PYRAMID}.step & {PYRAMID}.fine_blurred_valid"))
    rows.append(("level23 collect", f"{PYRAMID}.step & {PYRAMID}.coarse_blurred_valid"))

    # Stalls
    for lane in range(LANES):
        rows.append((f"stall_lane[{lane}]", f"{DUT}.stall_lane[{lane}]"))
    for name in ("front", "along", "pyramid", "delay", "output"):
        rows.append((f"stall_{name}", f"{DUT}.stall_{name}"))
    return rows


def harness(rows):
    lines = [
        "module enable_duty_harness;",
        "",
        "    renderer_tb tb ();",
        "",
        "    longint cycles = 0;",
        f"    longint high [0:{len(rows) - 1}];",
        "",
        "    initial begin",
        f"        for (int i = 0; i < {len(rows)}; i++) high[i] = 0;",
        "    end",
        "",
        f"    always @(posedge {DUT}.clk) begin",
        "        cycles <= cycles + 1;",
    ]
    for index, (_, expression) in enumerate(rows):
        lines.append(f"        if ({expression}) high[{index}] <= high[{index}] + 1;")
    lines += [
        "    end",
        "",
        "    final begin",
        '        $display("DUTY cycles %0d", cycles);',
    ]
    for index, (name, _) in enumerate(rows):
        lines.append(f'        $display("DUTY {index} %0d", high[{index}]);')
    lines += ["    end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("out")
    parser.add_argument("--run", default=None, help="plusargs of the run (default: the design's workload run)")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    design = json.load(open(args.design))
    bench = design["bench"]
    run = args.run
    if run is None:
        run = next((p for p in bench["plusargs"] if "test=workload" in p), None)
        if run is None:
            sys.exit("enable_duty: the design has no workload run")
    period = design["clocks"][0]["period_ns"]

    os.makedirs(args.out, exist_ok=True)
    rows = enables()
    harness_file = os.path.join(args.out, "enable_duty_harness.sv")
    with open(harness_file, "w") as handle:
        handle.write(harness(rows))

    # Same build as the sign-off's bench, with the harness as the top
    build = ["verilator", "--binary", "-j", str(args.jobs), "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
             "--Mdir", os.path.join(args.out, "obj"), "-o", "duty", "--top-module", "enable_duty_harness"]
    sources = sorted(os.path.join("rtl/model", name) for name in os.listdir("rtl/model"))
    sources += ["tb/kit_cells.v"] + design["files"] + bench["files"] + [harness_file]
    with open(os.path.join(args.out, "build.log"), "w") as log:
        if subprocess.call(build + sources, stdout=log, stderr=subprocess.STDOUT) != 0:
            sys.exit(f"enable_duty: the harness does not build, see {args.out}/build.log")

    command = [os.path.join(args.out, "obj", "duty")] + run.split() + [f"+period_ns={period:g}"]
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(args.out, "run.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    output = result.stdout.splitlines()
    if result.returncode != 0 or "BENCH PASS" not in output:
        sys.exit(f"enable_duty: the run did not pass, see {args.out}/run.log")

    counts = {}
    for line in output:
        words = line.split()
        if len(words) == 3 and words[0] == "DUTY":
            counts[words[1]] = int(words[2])
    cycles = counts.get("cycles", 0)
    if cycles == 0 or len(counts) != len(rows) + 1:
        sys.exit(f"enable_duty: the harness printed no counts, see {args.out}/run.log")

    table = [f"# {run}, {cycles} cycles", "enable\tcycles high\tshare"]
    for index, (name, _) in enumerate(rows):
        high = counts[str(index)]
        table.append(f"{name}\t{high}\t{high / cycles:.4f}")
    with open(os.path.join(args.out, "duty.tsv"), "w") as handle:
        handle.write("\n".join(table) + "\n")
    print("\n".join(table))


if __name__ == "__main__":
    main()
