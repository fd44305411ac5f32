#!/usr/bin/env python3
# ============================================================================
# make_designs.py : writes the design descriptions of every level
# ============================================================================
"""Writes designs/NAME.json for bconv_tile, bconv_tile_eco, bconv_xpose,
bconv_xpose_eco and bconv_lane.

The file lists follow rtl/ by module prefix, so that a new module file lands
in its level's description.  Run from the repository root:
    python3 designs/make_designs.py
"""

import json
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CASES = [
    "workload",
    "backpressure",
    "reconfig",
    "reset",
    "small_s2t1",
    "small_s2t3",
    "port_s1t24",
    "parity",
    "config_inside",
    "config_past_end",
]

SHARED = ["rtl/bconv_sram_256x32.sv", "rtl/bconv_clock_gate.sv"]

ECO_RTL = "build/bconv_xpose_eco/rtl/"

LEVEL_PREFIXES = {
    "bconv_lane": ["bconv_lane", "bconv_mult", "bconv_accum", "bconv_reduce"],
    "bconv_xpose": ["bconv_xpose", "bconv_sched", "bconv_bank", "bconv_crossbar"],
}


def rtl_files():
    names = sorted(p.name for p in (ROOT / "rtl").glob("*.sv"))
    names.remove("bconv_pkg.sv")
    return ["rtl/bconv_pkg.sv"] + [f"rtl/{n}" for n in names]


def level_files(level, files):
    prefixes = LEVEL_PREFIXES[level]
    own = [f for f in files if any(Path(f).name.startswith(p) for p in prefixes)]
    return ["rtl/bconv_pkg.sv"] + SHARED + own


def bench():
    return {
        "top": "bconv_tile_tb",
        "files": ["tb/bconv_tile_tb.sv"],
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "timescale": "1ns/1ps",
        "plusargs": [f"+case={name}" for name in CASES],
    }


def describe(level, files, top_bench, macros):
    return {
        "top": level,
        "files": files,
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "bench": top_bench,
        "spec": "doc/spec.rst",
        "model": "model/bconv_model.py",
        "macros": macros,
        "platform": "asap7",
        "flow": {
            "config": f"flow/{level}/config.mk",
            "sdc": [f"constraints/{level}.func.sdc"],
        },
        "goal": {"figure": "bench_cycles_per_coefficient", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    files = rtl_files()
    tile_bench = bench()
    designs = {
        "bconv_tile": describe(
            "bconv_tile", files, tile_bench, ["fakeram7_256x32", "bconv_lane", "bconv_xpose"]
        )
    }

    for level, instance in (("bconv_xpose", "dut.u_xpose"), ("bconv_lane", "dut.u_lane0")):
        own = level_files(level, files)
        rest = [f for f in files if f not in own]
        level_bench = dict(tile_bench)
        level_bench["files"] = rest + ["tb/bconv_tile_tb.sv"]
        level_bench["instance"] = instance
        designs[level] = describe(level, own, level_bench, ["fakeram7_256x32"])

    # The ECO revision reads the RTL copy that make patches for it
    # (make eco-rtl), so its package sets oldest block first.
    eco = json.loads(json.dumps(designs["bconv_xpose"]))
    eco["files"] = [ECO_RTL + Path(f).name for f in eco["files"]]
    eco["bench"]["files"] = [
        ECO_RTL + Path(f).name if f.startswith("rtl/") else f for f in eco["bench"]["files"]
    ]
    designs["bconv_xpose_eco"] = eco

    # The tile's second revision simulates the same patched copy, so that
    # its bench runs the oldest-first scheduler in the transpose partition.
    tile_eco = json.loads(json.dumps(designs["bconv_tile"]))
    tile_eco["files"] = [ECO_RTL + Path(f).name for f in tile_eco["files"]]
    designs["bconv_tile_eco"] = tile_eco

    for level, design in designs.items():
        path = ROOT / "designs" / f"{level}.json"
        path.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
