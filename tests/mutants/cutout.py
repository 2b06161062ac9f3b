"""Shared steps of the mutant proofs: source cut-outs and Yosys runs."""

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def fail(name, message):
    print(f"{name}: ERROR: {message}")
    sys.exit(2)


def source(path):
    with open(os.path.join(ROOT, path)) as stream:
        return stream.read()


def between(name, text, start, end):
    """The text from the line that holds start to the end of the line that holds end."""
    first = text.find(start)
    if first < 0 or text.count(start) != 1:
        fail(name, f"expected one '{start.strip()}' in the source")
    first = text.rfind("\n", 0, first) + 1
    last = text.find(end, first)
    if last < 0:
        fail(name, f"'{end.strip()}' not found after '{start.strip()}'")
    last = text.find("\n", last) + 1
    return text[first:last]


def replace_once(name, text, old, new):
    if text.count(old) != 1:
        fail(name, f"expected one '{old.strip()}' in the cut-out logic")
    return text.replace(old, new)


def gates_to_enables(name, text, parents):
    """Replace each clock gate instance by the enable of its gated clock, and
    each process on a gated clock by a process on clk under that enable.
    parents maps a gate's source clock to the wire that enables it."""
    pattern = re.compile(r"\n\s*epc_clock_gate\s+(\w+)\s*\(\s*\.clk\s*\((\w+)\),\s*"
                         r"\.enable\s*\((.*?)\),\s*\.test_enable\s*\(\w+\),\s*"
                         r"\.gated_clk\s*\((\w+)\)\s*\);", re.S)
    found = pattern.findall(text)
    if not found:
        fail(name, "no clock gate found in the cut-out logic")
    for instance, parent, enable, gated in found:
        if parent not in parents:
            fail(name, f"clock gate {instance} runs from {parent}, which the proof does not model")
        parents[gated] = f"{gated}_on"
    text = pattern.sub(lambda match: f"\n    wire {match.group(4)}_on = {parents[match.group(2)]} & ({match.group(3)});",
                       text)
    for gated in list(parents):
        if gated == "clk":
            continue
        text = re.sub(rf"always @\(posedge {gated}\) begin", f"always @(posedge clk) if ({parents[gated]}) begin", text)
        text = re.sub(rf"always @\(posedge {gated}\)\n", f"always @(posedge clk) if ({parents[gated]})\n", text)
    if re.search(r"posedge (?!clk\))", text):
        fail(name, "a process on a clock that the proof does not model is left")
    return text


def yosys(name, files, script, timeout=900, then=None):
    """Write the files and the script into a scratch folder and run Yosys
    there; then, if given, runs a further command in the same folder. Returns
    the exit code and the log of the last command."""
    with tempfile.TemporaryDirectory() as folder:
        for file_name, body in files.items():
            with open(os.path.join(folder, file_name), "w") as stream:
                stream.write(body)
        with open(os.path.join(folder, "prove.ys"), "w") as stream:
            stream.write(script)
        commands = [["yosys", "-s", "prove.ys"]]
        if then:
            commands.append(then)
        for command in commands:
            try:
                run = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=timeout,
                                     env=dict(os.environ, TMPDIR="/tmp"))
            except (OSError, subprocess.TimeoutExpired) as error:
                fail(name, f"{command[0]} did not run to its end: {error}")
            if run.returncode != 0 and command is not commands[-1]:
                print((run.stdout + run.stderr)[-3000:])
                fail(name, f"{command[0]} ended with exit code {run.returncode}")
    return run.returncode, run.stdout + run.stderr


def pdr(name, files, top, timeout=900):
    """Prove with ABC's PDR that the output 'bad' of module top never rises
    from a start of zeros. Returns True when proven and False when a trace
    reaches it, and stops the script on any other outcome."""
    script = (f"read_verilog -sv {' '.join(sorted(files))}\n"
              f"hierarchy -check -top {top}\n"
              "proc\nflatten\n"
              "select -assert-none t:$dlatch t:$adlatch t:$sr t:$aldff t:$adff t:$mem*\n"
              "setundef -zero -init\nsetundef -zero -undriven\nsetundef -zero\n"
              "opt\ntechmap\nopt -fast\ndffunmap\ndelete t:$scopeinfo\nsetundef -zero\n"
              "aigmap\nopt_clean\n"
              "write_aiger miter.aig\n")
    abc = ["yosys-abc", "-c", f"read_aiger miter.aig; strash; print_stats; pdr -T {timeout - 60}"]
    code, log = yosys(name, files, script, timeout, then=abc)
    print("\n".join(line for line in log.splitlines() if "lat =" in line or "Property" in line
                     or "asserted" in line))
    if re.search(r"Property proved", log):
        return True
    if re.search(r"was asserted in frame", log):
        return False
    print(log[-3000:])
    fail(name, "ABC's PDR gave no verdict")
