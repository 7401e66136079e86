# ----------------------------------------------------------------------------
# netlist_sim.py : file lists and runs of netlist simulations
# ----------------------------------------------------------------------------

import os
import subprocess


def kit_models(pdk_root=None):
    pdk_root = pdk_root or os.environ.get("PDK_ROOT", "/opt/pdk")
    reference = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref")
    return [
        os.path.join(reference, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        os.path.join(reference, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        os.path.join(reference, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        os.path.join(reference, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_64x64_c2_bm_bist.v"),
        os.path.join(reference, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
    ]


def write_filelist(path, sources):
    missing = [source for source in sources if not os.path.isfile(source)]
    if missing:
        raise RuntimeError("missing input: " + ", ".join(missing))
    with open(path, "w") as filelist:
        filelist.write("+define+FUNCTIONAL\n")
        for source in sources:
            filelist.write(source + "\n")


def simulate(simulator, top, filelist, plusargs, log_path, timeout):
    command = simulator.split() + [top, filelist] + plusargs
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"simulation ran past {timeout} s, see {log_path}")
    if result.returncode != 0:
        raise RuntimeError(f"simulation exited with {result.returncode}, see {log_path}")
    return open(log_path).read()
