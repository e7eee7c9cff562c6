#!/usr/bin/env python3
# ============================================================================
# reset_structure_bad.py
# Reset structure check must fail on an asynchronous synchroniser
# ============================================================================
# Usage: [OUT=DIR] python3 tests/cases/reset_structure_bad.py

import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TOP = "build/flow/ldpc_dec/results/1_synth.v"
BAD_SYNC = "tests/cases/reset_sync_async_bad.sv"
TARGET = r"\ldpc_reset_sync$ldpc_dec.u_core_reset_sync"
LIBERTY = "platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"


def fail(text):
    print("0 passed, 1 failed (%s)" % text)
    return 1


def main():
    os.chdir(ROOT)
    out = os.environ.get("OUT", "build/checks/reset_structure")
    os.makedirs(out, exist_ok=True)
    if not os.path.isfile(TOP):
        return fail("no %s" % TOP)

    # the bad synchroniser through the kit's flops
    mapped = os.path.join(out, "reset_sync_async_bad.v")
    liberty = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), LIBERTY)
    script = ("read_verilog -sv %s; synth -top ldpc_reset_sync; "
              "dfflegalize -cell $_DFFSR_PNN_ 01 -cell $_DFF_P_ 01; dfflibmap -liberty %s; "
              "opt_clean; write_verilog -noattr %s" % (BAD_SYNC, liberty, mapped))
    synthesis = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if synthesis.returncode != 0 or not os.path.isfile(mapped):
        return fail("yosys on %s: %s" % (BAD_SYNC, synthesis.stderr.strip()[-200:]))
    with open(mapped) as handle:
        body = re.search(r"\bmodule\s+ldpc_reset_sync\s*\([^)]*\)\s*;(.*?)\bendmodule", handle.read(), re.S)
    if not body or "RESETN" not in body.group(1):
        return fail("no asynchronous flop in %s" % mapped)

    # the top's core synchroniser replaced by it
    with open(TOP) as handle:
        text = handle.read()
    pattern = re.compile(r"(\bmodule\s+" + re.escape(TARGET) + r"\s*\([^)]*\)\s*;).*?(\bendmodule)", re.S)
    if not pattern.search(text):
        return fail("no module %s in %s" % (TARGET, TOP))
    bad = os.path.join(out, "ldpc_dec_async_sync.v")
    with open(bad, "w") as handle:
        handle.write(pattern.sub(lambda m: m.group(1) + body.group(1) + m.group(2), text, count=1))

    check = subprocess.run([sys.executable, "tests/reset_structure.py", bad], capture_output=True, text=True)
    print(check.stdout, end="")
    if check.returncode == 1 and "driven from reset port rst_core_n" in check.stdout:
        print("1 passed, 0 failed (the asynchronous synchroniser is rejected)")
        return 0
    return fail("exit status %d on %s" % (check.returncode, bad))


if __name__ == "__main__":
    sys.exit(main())
