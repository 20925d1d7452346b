#!/usr/bin/env python3
"""Write designs/mre_slice.json and designs/mre_top.json from the RTL folder.

The file lists follow rtl/: the package first, then the shared modules, then the
slice's units, then the top's. Run it after adding or removing an RTL file;
--check only compares.
"""
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"

SHARED = ["mre_pkg.sv", "mre_fifo.sv", "mre_credit_counter.sv", "mre_clock_gate.sv",
          "mre_sram_256x128.sv", "mre_rf_128x64.sv"]

BENCH_RUNS = ["+test=workload", "+test=header_latency", "+test=token_latency",
              "+test=reset", "+test=config,readback", "+test=order,age_order", "+test=credit",
              "+test=entries,release_race", "+test=owed,simultaneous", "+test=queue,held_output",
              "+test=barrier,empty_release", "+test=random +seed=1"]

MACRO_MODELS = ["sim/fakeram_256x128.sv", "sim/fakeram_256x64.sv", "sim/fakeregfile_128x64.sv"]


def rtl_list(pattern):
    return sorted(str(p.relative_to(ROOT)) for p in RTL.glob(pattern))


def main():
    for name in SHARED:
        if not (RTL / name).exists():
            sys.exit(f"missing rtl/{name}")
    shared = [f"rtl/{name}" for name in SHARED]
    slice_units = [f for f in rtl_list("mre_slice_*.sv")] + ["rtl/mre_slice.sv"]
    top_units = [f for f in rtl_list("mre_*.sv")
                 if f not in shared and f not in slice_units and f != "rtl/mre_top.sv"]
    top_units.append("rtl/mre_top.sv")
    bench_files = sorted(str(p.relative_to(ROOT)) for p in (ROOT / "tb").glob("*.sv"))
    # the model package must come before the bench that imports it
    bench_files.sort(key=lambda f: (not f.endswith("_model.sv"), f))

    common = {
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "spec": "doc/interface.rst",
        "model": "tb/mre_model.sv",
        "macros": ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"],
        "platform": "asap7",
        "goal": {"figure": "bench_copy_rate_pct", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }

    top = {"top": "mre_top", "files": shared + slice_units + top_units}
    top.update(common)
    top["macros"] = ["mre_slice", "fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"]
    top["bench"] = {"top": "mre_tb", "files": bench_files, "inc": [], "data": [],
                    "seconds": 40, "timescale": "1ns/1ps", "plusargs": BENCH_RUNS}
    top["flow"] = {"config": "Makefile",
                   "sdc": ["constraints/mre_top_func.sdc"]}

    slice_design = {"top": "mre_slice", "files": shared + slice_units}
    slice_design.update(common)
    slice_design["macros"] = ["fakeram_256x128", "fakeregfile_128x64"]
    slice_design["bench"] = {"top": "mre_tb", "files": top_units + bench_files,
                             "instance": "dut.u_slice0", "inc": [], "data": [],
                             "seconds": 40, "timescale": "1ns/1ps",
                             "plusargs": BENCH_RUNS}
    slice_design["flow"] = {"config": "Makefile",
                            "sdc": ["constraints/mre_slice_func.sdc"]}

    check = "--check" in sys.argv[1:]
    stale = []
    (ROOT / "designs").mkdir(exist_ok=True)
    for name, data in (("mre_top", top), ("mre_slice", slice_design)):
        path = ROOT / "designs" / f"{name}.json"
        text = json.dumps(data, indent=2) + "\n"
        if check:
            if not path.exists() or path.read_text() != text:
                stale.append(str(path.relative_to(ROOT)))
            continue
        path.write_text(text)
        print(f"wrote {path.relative_to(ROOT)}")
    if stale:
        sys.exit("out of date with rtl/ and tb/: " + " ".join(stale))
    if check:
        print("design files agree with rtl/ and tb/")


if __name__ == "__main__":
    main()
