#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = "tb/rast_xcheck_tb.sv"
KIT_CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
CLOCK_GATE = "ICGx1_ASAP7_75t_R"


def fail(reason):
    print(f"xcheck: FAIL {reason}")
    sys.exit(1)


def run(command, log, timeout):
    try:
        with open(log, "w") as handle:
            done = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s, see {log}")
    if done.returncode != 0:
        fail(f"{command[0]} exited with {done.returncode}, see {log}")
    return pathlib.Path(log).read_text(errors="replace")


# The kit's own model of the clock gate is used, so that its latch starts unknown as the silicon does. Only the
# gate and its latch primitive are taken, because Icarus rejects the specify blocks of other cells in that file.
def kit_cells(out):
    flow = os.environ.get("FLOW_HOME")
    if not flow:
        fail("FLOW_HOME is not set")
    source = pathlib.Path(flow) / KIT_CELLS
    if not source.is_file():
        fail(f"no cell models at {source}")
    text = source.read_text()
    latch = re.search(r"primitive altos_latch \(.*?endprimitive", text, re.S)
    gate = re.search(rf"module {CLOCK_GATE} \(.*?endmodule", text, re.S)
    if not latch or not gate:
        fail(f"{CLOCK_GATE} or its latch primitive not found in {source}")
    cells = out / "kit_cells.v"
    cells.write_text(f"// run-time extract of {source}\n`timescale 1ns/10ps\n{latch.group(0)}\n{gate.group(0)}\n")
    stub = out / "kit_stub.sv"
    stub.write_text(f"(* blackbox *)\nmodule {CLOCK_GATE}(output GCLK, input CLK, input ENA, input SE);\nendmodule\n")
    return cells, stub


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=pathlib.Path, default=ROOT / "designs" / "rast_top.json")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "build" / "xcheck")
    parser.add_argument("--clocks", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inject", type=int, default=-1, help="force quad_valid to X and ring_out_valid to Z")
    args = parser.parse_args()

    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    design = json.loads(args.design.read_text())
    top = design["top"]
    files = [str(ROOT / name) for name in design["files"]]
    for name in files:
        if not pathlib.Path(name).is_file():
            fail(f"missing source {name}")
    out = args.out.resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    cells, stub = kit_cells(out)

    # Icarus cannot read every construct of the RTL, so Yosys elaborates it first. Processes become muxes and
    # flops with no optimisation, and initial values are dropped, so every flop starts unknown.
    netlist = out / f"{top}_elab.v"
    script = (f"read_slang --threads 1 --top {top} {stub} {' '.join(files)}; hierarchy -top {top}; proc; "
              f"tee -o {out / 'init_count.txt'} select -count w:* a:init %i; setattr -unset init w:*; opt_clean; "
              f"write_verilog -noattr {netlist}")
    run(["yosys", "-q", "-l", str(out / "yosys.log"), "-p", script], out / "yosys.out", 900)
    initialised = re.search(r"(\d+) objects", (out / "init_count.txt").read_text())
    if not initialised:
        fail("cannot read the count of initialised registers")
    if not netlist.is_file() or " initial " in netlist.read_text():
        fail("elaborated netlist missing or still initialised")

    # simulation
    image = out / "xcheck.vvp"
    run(["iverilog", "-g2012", "-o", str(image), "-s", "rast_xcheck_tb", str(cells), str(netlist),
         str(ROOT / BENCH)], out / "iverilog.log", 1200)
    plusargs = [f"+clocks={args.clocks}", f"+seed={args.seed}"]
    if args.inject >= 0:
        plusargs.append(f"+inject={args.inject}")
    log = run(["vvp", "-n", str(image)] + plusargs, out / "sim.log", 1200)

    lines = [line for line in log.splitlines() if line.strip()]
    summary = re.search(r"checked (\d+) clocks and (\d+) ring clocks", log)
    print(f"xcheck: {initialised.group(1)} initial values dropped")
    for line in lines:
        if line.startswith("XCHECK FAIL") or line.startswith("checked "):
            print(f"xcheck: {line}")
    if "XCHECK FAIL" in log:
        fail(f"unknown outputs, see {out / 'sim.log'}")
    if not summary or int(summary.group(1)) < args.clocks:
        fail("the simulation checked fewer clocks than asked")
    if not any(line.startswith("XCHECK PASS") for line in lines[-3:]):
        fail(f"no XCHECK PASS at the end of {out / 'sim.log'}")
    print("xcheck: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
