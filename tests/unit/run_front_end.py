#!/usr/bin/env python3
"""Unit benches: CORDIC, ingress, peak extractor and linker"""

import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "unit_b"
RTL = ROOT / "rtl"
TESTS = ROOT / "tests" / "unit"

KIT_SRAM = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "verilog"
GATE = [RTL / "crete_sll_clock_gate.sv", TESTS / "sg13g2_slgcp_1.sv"]

BENCHES = {
    "crete_sll_cordic_tb": GATE + [RTL / "crete_sll_cordic.sv"],
    "crete_sll_ingress_tb": GATE + [RTL / "crete_sll_reset_pipe.sv", RTL / "crete_sll_ingress.sv"],
    "crete_sll_peak_extractor_tb": GATE + [RTL / "crete_sll_peak_queue.sv", RTL / "crete_sll_peak_extractor.sv"],
    "crete_sll_linker_tb": GATE + [RTL / "crete_sll_sram_1p.sv", RTL / "crete_sll_event_buffer.sv",
                                   RTL / "crete_sll_link_coeff.sv", RTL / "crete_sll_link_engine.sv",
                                   RTL / "crete_sll_linker.sv", RTL / "crete_sll_result_queue.sv",
                                   KIT_SRAM / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
                                   KIT_SRAM / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
                                   KIT_SRAM / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"],
}


def run(command):
    result = subprocess.run([str(part) for part in command], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    failed = []

    # Write the CORDIC vectors from the algorithm
    vectors = BUILD / "cordic_tb" / "vectors.txt"
    code, output = run([sys.executable, TESTS / "cordic_vectors.py", vectors])
    print(output.strip())
    if code != 0:
        failed.append("cordic_vectors")

    for top, sources in BENCHES.items():
        # Build the bench
        folder = BUILD / top
        (folder / "obj").mkdir(parents=True, exist_ok=True)
        print(f"{top}: building")
        code, output = run(["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "--timescale", "1ns/1ps", "-Mdir", folder / "obj",
                            "--top-module", top, *sources, TESTS / f"{top}.sv", "-o", "bench"])
        if code != 0:
            print(output)
            failed.append(top)
            continue

        # Run it and look for its verdict
        code, output = run([folder / "obj" / "bench", f"+vectors={vectors}"])
        lines = [line for line in output.splitlines() if not line.startswith("- ")]
        print("\n".join(f"  {line}" for line in lines[-4:]))
        if code != 0 or "PASS" not in lines:
            failed.append(top)

    print("FAIL: " + ", ".join(failed) if failed else "PASS: all unit benches")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
