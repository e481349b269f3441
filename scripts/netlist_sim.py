"""Crete-SLL netlist simulation."""

import os
import re
import shlex
import subprocess
import sys


PROGRESS = ("cycle", "chain", "reset", "check", "unknown", "mismatch", "SCAN SHIFT", "X CHECK")


def top_ports(netlist, top):
    """Return the top module's ports as (direction, range, name), in netlist order."""
    ports = []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(\[[^\]]*\]\s*)?(\S+)\s*;")
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"^module\s+{re.escape(top)}\b", line) is not None
                continue
            match = declaration.match(line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif re.match(r"^\s*(wire|reg|assign|endmodule|sg13g2_|RM_)", line):
                break
    if not ports:
        sys.exit(f"error: no ports of {top} found in {netlist}")
    return ports


def port_declarations(ports, values):
    """Declare a testbench signal for every port; inputs start at the given values, else 0."""
    lines = []
    for direction, width, name in ports:
        kind = "logic" if direction == "input" else "wire"
        text = f"  {kind} {width + ' ' if width else ''}{name}"
        if direction == "input":
            text += " = " + values.get(name, "'0")
        lines.append(text + ";")
    return "\n".join(lines)


def write_file_list(path, sources):
    """Write one source a line, each as an absolute path."""
    with open(path, "w") as handle:
        for source in sources:
            if not os.path.isfile(source):
                sys.exit(f"error: simulation source {source} does not exist")
            handle.write(os.path.abspath(source) + "\n")


def model_files(cell_dir, sram_dir, srams):
    """Return the kit's cell models and the SRAM models with their cores."""
    files = [os.path.join(cell_dir, name) for name in ("sg13g2_udp.v", "sg13g2_stdcell.v")]
    cores = set()
    for sram in srams:
        kind = "2P" if "_2P_" in sram else "1P"
        cores.add(os.path.join(sram_dir, f"RM_IHPSG13_{kind}_core_behavioral_bm_bist{'_ideal' if kind == '2P' else ''}.v"))
        files.append(os.path.join(sram_dir, f"{sram}.v"))
    return sorted(cores) + files


def simulate(command, file_list, top, seed, log_path, pass_line):
    """Run the simulator; pass only on exit 0 with the pass line printed and no failure line."""
    words = [word.format(files=file_list, top=top, seed=seed) for word in shlex.split(command)]
    print("running: " + " ".join(shlex.quote(word) for word in words), flush=True)
    with open(log_path, "w") as log:
        process = subprocess.Popen(words, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        lines = []
        other = []
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(PROGRESS):
                print(line, end="", flush=True)
            else:
                other.append(line.rstrip("\n"))
        status = process.wait()
    passed = status == 0 and pass_line in lines and not any("FAIL" in line for line in lines)
    if not passed:
        print("\n".join(other[-15:]))
        print(f"simulation failed (exit {status}): see {log_path}")
    return passed
