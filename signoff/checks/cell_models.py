# Run-time simulation models of the kit's cells, shared by the scan shift and four-state checks
import os
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
)
SRAM_MODEL = Path(__file__).resolve().parent / "fakeram_256x64_overwrite.v"

# Icarus prints these for the kit's specify blocks, which a zero-delay run does not use.
KNOWN_COMPILER_LINES = (
    re.compile(r".*: sorry: ifnone with an edge-sensitive path is not supported\.$"),
)


def fail(check, message):
    print(f"FAIL {check}: {message}")
    sys.exit(1)


def kit_directory(check):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail(check, "FLOW_HOME is not set")
    directory = Path(flow_home) / "platforms/asap7/verilog/stdcell"
    if not directory.is_dir():
        fail(check, f"missing cell models in {directory}")
    return directory


def prepare(check, destination):
    """Write one copy of the kit's RVT models for each flavour and return every model file."""
    source = kit_directory(check)
    destination.mkdir(parents=True, exist_ok=True)
    files = []
    for name in KIT_FILES:
        path = source / name
        if not path.is_file():
            fail(check, f"missing cell model {path}")
        text = path.read_text()
        if "_ASAP7_75t_R" not in text:
            fail(check, f"{path} holds no RVT cell")

        # Flop outputs take 10 ps, so that data launched at an edge can never race a clock
        # that reaches its capture flop through zero-delay buffers and gates later in the same step.
        text, delayed = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
        if name.startswith("asap7sc7p5t_SEQ") and delayed == 0:
            fail(check, f"no flop output found to delay in {path}")

        for flavour in FLAVOURS:
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            target = destination / f"{Path(name).stem}_{flavour}.v"
            target.write_text(copy)
            files.append(target)
    if not SRAM_MODEL.is_file():
        fail(check, f"missing SRAM model {SRAM_MODEL}")
    files.append(SRAM_MODEL)
    return files


def compiler_problems(log_text):
    """Lines of an Icarus compile log that are not known to be harmless."""
    return [line for line in log_text.splitlines()
            if line.strip() and not any(pattern.match(line) for pattern in KNOWN_COMPILER_LINES)]
