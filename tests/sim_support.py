# ============================================================================
# sim_support.py: shared steps of the simulation scripts
# ============================================================================

import os
import re
import shutil
import subprocess
import sys
import time
import traceback
from pathlib import Path

ROOT      = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
STDCELL   = FLOW_HOME / "platforms/asap7/verilog/stdcell"
LIBERTY   = FLOW_HOME / "platforms/asap7/lib/NLDM"
LEVELS    = ("ftq_top", "ftq_bank")

SRAM_MODELS = [ROOT / "models" / name for name in
               ("sram_fault_pkg.sv", "fakeram7_64x256.sv", "fakeram7_64x28.sv")]

# Kit models that Icarus parses. dff.v is left out, because it redefines the
# DFFHQN cells for Verilator.
CELL_FILES = ("asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v")
CELL_LIBERTY = ("SEQ_RVT_TT", "INVBUF_RVT_TT", "AO_RVT_TT", "OA_RVT_TT", "SIMPLE_RVT_TT")
THRESHOLDS   = ("R", "L", "SL")


# ----------------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------------

class Check:
    def __init__(self, name, title):
        self.name  = name
        self.start = time.time()
        rule = "=" * 76
        print(rule)
        print(f"{name}: {title}")
        print(rule, flush=True)
        sys.excepthook = self.crashed

    # Python still exits with 1 after the hook
    def crashed(self, kind, value, trace):
        traceback.print_exception(kind, value, trace)
        print(f"{self.name}: FAIL crashed with {kind.__name__}: {value} ({self.elapsed():.0f} s)", flush=True)

    def elapsed(self):
        return time.time() - self.start

    def note(self, message):
        print(f"{self.name}: {message}", flush=True)

    def fail(self, message):
        print(f"{self.name}: FAIL {message} ({self.elapsed():.0f} s)", flush=True)
        sys.exit(1)

    def finish(self, failures, summary):
        if failures:
            self.fail(f"{len(failures)} failed: " + "; ".join(failures))
        print(f"{self.name}: PASS {summary} ({self.elapsed():.0f} s)", flush=True)
        sys.exit(0)


def build_dir():
    folder = Path(os.environ.get("BUILD", "build"))
    return folder if folder.is_absolute() else ROOT / folder


def require_tools(check, tools):
    for tool in tools:
        if shutil.which(tool) is None:
            check.fail(f"{tool} is not installed")


def require_files(check, files):
    for name in files:
        if not Path(name).is_file():
            check.fail(f"missing input {name}")


def run(check, command, log, timeout):
    log.parent.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(log, "w") as handle:
        try:
            result = subprocess.run([str(part) for part in command], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            check.fail(f"{Path(command[0]).name} timed out after {timeout} s, log {log}")
    text = log.read_text(errors="replace")
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-15:])
        print(tail)
        check.fail(f"{Path(command[0]).name} exited with {result.returncode}, log {log}")
    return text


def run_parallel(check, commands, logs, timeout):
    """Commands at the same time, each with its own log."""
    environment = dict(os.environ, TMPDIR="/tmp")
    processes = []
    for command, log in zip(commands, logs):
        log.parent.mkdir(parents=True, exist_ok=True)
        handle = open(log, "w")
        processes.append((subprocess.Popen([str(part) for part in command], stdout=handle,
                                           stderr=subprocess.STDOUT, env=environment), handle, log))
    deadline = time.time() + timeout
    failed = None
    for process, handle, log in processes:
        try:
            process.wait(timeout=max(1, deadline - time.time()))
        except subprocess.TimeoutExpired:
            failed = failed or f"timed out after {timeout} s, log {log}"
        handle.close()
        if process.returncode not in (0, None):
            failed = failed or f"exited with {process.returncode}, log {log}"
    if failed:
        for process, _, _ in processes:
            if process.poll() is None:
                process.kill()
                process.wait()
        check.fail(f"{Path(commands[0][0]).name} {failed}")
    return [log.read_text(errors="replace") for log in logs]


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def cell_models(check, folder):
    """Kit models for every threshold voltage, written under folder. The first
    file holds the primitives and must be compiled as a source."""
    folder.mkdir(parents=True, exist_ok=True)
    require_files(check, [STDCELL / name for name in CELL_FILES])
    block = re.compile(r"^primitive (\w+).*?^endprimitive[ \t]*\n?", re.S | re.M)

    # Every kit file repeats the primitives, and Icarus only finds them for
    # every library file when one copy is compiled as a source.
    primitives = {}
    for match in block.finditer((STDCELL / CELL_FILES[0]).read_text()):
        primitives.setdefault(match.group(1), match.group())
    if not primitives:
        check.fail(f"no primitives in {CELL_FILES[0]}")
    primitive_file = folder / "asap7_primitives.v"
    primitive_file.write_text(f"// Generated by tests/sim_support.py from the ASAP7 kit's {CELL_FILES[0]}\n"
                              "`timescale 1ns/10ps\n" + "\n".join(primitives.values()))
    outputs = [primitive_file]

    for threshold in THRESHOLDS:
        for name in CELL_FILES:
            text = block.sub("", (STDCELL / name).read_text())

            # The kit ships RVT models only. LVT and SLVT cells have the same
            # function, so they are simulated with renamed copies.
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text)

            # Zero-delay flops can race through the deltas of clock buffers
            # and gates, so every flop and latch output is given 10 ps.
            text, delayed = re.subn(r"buf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
            if name.startswith("asap7sc7p5t_SEQ") and delayed < 20:
                check.fail(f"{name}: flop outputs not found for the 10 ps delay")

            output = folder / f"{Path(name).stem}_{threshold}.v"
            output.write_text(f"// Generated by tests/sim_support.py from the ASAP7 kit's {name}\n" + text)
            outputs.append(output)
    return outputs


def library_arguments(files):
    arguments = [files[0]]
    for name in files[1:]:
        arguments += ["-l", name]
    return arguments


# ----------------------------------------------------------------------------
# RTL for Icarus
# ----------------------------------------------------------------------------

def design_files(check, level):
    description = ROOT / "designs" / f"{level}.json"
    require_files(check, [description])
    result = subprocess.run([sys.executable, ROOT / "flow/design_files.py", description],
                            capture_output=True, text=True)
    if result.returncode != 0:
        check.fail(f"no RTL list from {description}: {result.stderr.strip()}")
    return result.stdout.split()


def convert_rtl(check, level, folder, timeout=600):
    """Icarus cannot elaborate the SystemVerilog RTL (variable array indices in
    loops), so Yosys reads it with read_slang and writes it out as flat
    Verilog. The SRAMs stay black boxes and are simulated from models/."""
    require_tools(check, ["yosys"])
    folder.mkdir(parents=True, exist_ok=True)
    output = folder / f"{level}_rtl.v"
    liberty = []
    for kind in CELL_LIBERTY:
        found = sorted(LIBERTY.glob(f"asap7sc7p5t_{kind}_nldm_*.lib*"))
        if not found:
            check.fail(f"no liberty file asap7sc7p5t_{kind} under {LIBERTY}")
        liberty.append(str(found[-1]))
    for sram in ("fakeram7_64x256", "fakeram7_64x28"):
        liberty.append(str(LIBERTY / f"{sram}.lib"))
    require_files(check, liberty)
    rtl = design_files(check, level)
    script = folder / f"{level}_rtl.ys"
    script.write_text("\n".join([
        "# Generated by tests/sim_support.py",
        "read_liberty -lib " + " ".join(liberty),
        f"read_slang --top {level} " + " ".join(rtl),
        f"hierarchy -top {level}",
        "bmuxmap",
        "demuxmap",
        "bwmuxmap",
        f"write_verilog -noattr {output}",
        "",
    ]))
    run(check, ["yosys", "-q", "-s", script], folder / f"{level}_rtl.log", timeout)
    if not output.is_file():
        check.fail(f"Yosys wrote no {output}")
    return output


def netlist_path(check, level, name):
    """A netlist named by path, or by stage under $BUILD/LEVEL or build/LEVEL."""
    path = Path(name)
    if not path.suffix:
        candidates = [folder / level / f"{name}.v" for folder in (build_dir(), ROOT / "build")]
        path = next((candidate for candidate in candidates if candidate.is_file()), None)
        if path is None:
            check.fail("missing input " + " or ".join(str(candidate) for candidate in candidates))
    path = path.resolve()
    require_files(check, [path])
    return path
