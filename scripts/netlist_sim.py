"""Netlist reading and Icarus runs for the simulation checks."""

import json
import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELLS = ROOT / "tb" / "tsa_sim_cells.v"


class CheckError(Exception):
    pass


def kit_paths():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckError("PDK_ROOT is not set")
    kit = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    paths = {
        "stdcell": kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        "udp": kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        "sram": kit / "sg13g2_sram" / "verilog",
    }
    for path in paths.values():
        if not path.exists():
            raise CheckError(f"missing from the PDK: {path}")
    return paths


def module_spans(text):
    """Yield (name, start, end) of every module in a Verilog file."""
    for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule\b", text, re.S | re.M):
        yield match.group(1), match.start(), match.end()


def prepare_models(work):
    """Write the kit's cell models less the flops that tb/tsa_sim_cells.v replaces."""
    paths = kit_paths()
    replaced = {name for name, _, _ in module_spans(CELLS.read_text())}
    text = paths["stdcell"].read_text()
    kept = []
    position = 0
    removed = set()
    for name, start, end in module_spans(text):
        if name in replaced:
            kept.append(text[position:start])
            position = end
            removed.add(name)
    kept.append(text[position:])
    if removed != replaced:
        raise CheckError(f"the PDK models lack {sorted(replaced - removed)}")
    work.mkdir(parents=True, exist_ok=True)
    other_cells = work / "sg13g2_stdcell_other.v"
    other_cells.write_text("".join(kept))

    design = json.loads((ROOT / "design.json").read_text())
    macros = [paths["sram"] / f"{name}.v" for name in design["macros"]]
    macros.append(paths["sram"] / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for path in macros:
        if not path.exists():
            raise CheckError(f"missing SRAM model {path}")
    return [str(other_cells), str(paths["udp"]), str(CELLS)] + [str(path) for path in macros]


def output_pins():
    """Map each kit cell and macro to its output pin names."""
    paths = kit_paths()
    outputs = {}
    files = [paths["stdcell"]] + sorted(paths["sram"].glob("RM_*.v"))
    for path in files:
        text = path.read_text()
        for name, start, end in module_spans(text):
            body = text[start:end]
            pins = set()
            for declaration in re.findall(r"^\s*output\b([^;]*);", body, re.M):
                declaration = re.sub(r"\[[^\]]*\]|\b(wire|reg)\b", " ", declaration)
                pins.update(re.findall(r"\w+", declaration))
            outputs[name] = pins
    return outputs


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Netlist:
    """A flat structural netlist as OpenROAD writes it."""

    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        self.cells = {}
        self.pins = {}
        self.spans = {}
        try:
            self._parse()
        except IndexError:
            raise CheckError(f"{self.path} ends inside its module")
        self._connect()

    def _tokens(self):
        for match in TOKEN.finditer(self.text):
            escaped, word, number, mark = match.groups()
            if escaped is not None:
                yield "name", escaped, match.start(), match.end()
            elif word is not None:
                yield "name", word, match.start(), match.end()
            elif number is not None:
                yield "number", number, match.start(), match.end()
            else:
                yield "mark", mark, match.start(), match.end()

    def _parse(self):
        tokens = list(self._tokens())
        index = 0

        def expect(value):
            nonlocal index
            if tokens[index][1] != value:
                _, found, start, _ = tokens[index]
                line = self.text.count("\n", 0, start) + 1
                raise CheckError(f"{self.path}:{line}: expected '{value}', found '{found}'")
            index += 1

        def expression():
            """Read a connection up to its closing parenthesis, as a list of bit names."""
            nonlocal index
            start = tokens[index][2]
            bits = []
            depth = 0
            while True:
                kind, value, _, _ = tokens[index]
                if value == ")" and depth == 0:
                    return bits, start, tokens[index][2]
                if value == "{":
                    depth += 1
                elif value == "}":
                    depth -= 1
                elif kind == "number":
                    bits.append(value)
                elif kind == "name":
                    if index + 1 < len(tokens) and tokens[index + 1][1] == "[":
                        value = f"{value}[{tokens[index + 2][1]}]"
                        index += 3
                    bits.append(value)
                index += 1

        # Skip the header and the declarations
        while tokens[index][1] != "module":
            index += 1
        while tokens[index][1] != ";":
            index += 1
        index += 1
        while tokens[index][1] != "endmodule":
            word = tokens[index][1]
            if word in ("input", "output", "inout", "wire"):
                while tokens[index][1] != ";":
                    index += 1
                index += 1
                continue
            if word == "assign":
                raise CheckError(f"{self.path}: assign statements are not read")

            # Read one instance
            cell = word
            name = tokens[index + 1][1]
            index += 2
            expect("(")
            pins = {}
            while tokens[index][1] != ")":
                expect(".")
                pin = tokens[index][1]
                index += 1
                expect("(")
                bits, start, end = expression()
                pins[pin] = bits
                self.spans[(name, pin)] = (start, end)
                expect(")")
                if tokens[index][1] == ",":
                    index += 1
            expect(")")
            expect(";")
            self.cells[name] = cell
            self.pins[name] = pins
        if any(token[1] == "module" for token in tokens[index:]):
            raise CheckError(f"{self.path} holds more than one module, and only flat netlists are read")

    def _connect(self):
        outputs = output_pins()
        self.loads = {}
        self.drivers = {}
        for name, cell in self.cells.items():
            if cell not in outputs:
                raise CheckError(f"{self.path}: no model for cell {cell} of {name}")
            for pin, bits in self.pins[name].items():
                if len(bits) != 1:
                    continue
                net = bits[0]
                if pin in outputs[cell]:
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def net(self, name, pin):
        bits = self.pins[name].get(pin)
        if not bits or len(bits) != 1:
            return None
        return bits[0]

    def edited(self, changes):
        """Return the text with (instance, pin) connections replaced."""
        ordered = sorted(((self.spans[(name, pin)], value) for name, pin, value in changes), reverse=True)
        text = self.text
        for (start, end), value in ordered:
            text = text[:start] + value + text[end:]
        return text


def run_logged(command, log, prefix, timeout, echo=True):
    """Run a command, echo its output with a prefix, and keep it in a log."""
    started = time.monotonic()
    lines = []
    with open(log, "w") as stream:
        stream.write(" ".join(command) + "\n")
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            raise CheckError(f"cannot run {command[0]}: {error}")

        # Kill a run that hangs, even one that prints nothing
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        try:
            for line in process.stdout:
                stream.write(line)
                lines.append(line.rstrip("\n"))
                if echo:
                    print(f"{prefix}: {line.rstrip()}", flush=True)
            process.wait()
        finally:
            watchdog.cancel()
    seconds = time.monotonic() - started
    if seconds >= timeout:
        raise CheckError(f"{Path(command[0]).name} ran past its limit of {timeout} s")
    return process.returncode, lines, seconds


def compile_and_run(sources, top, work, name, defines=(), plusargs=(), timeout=1800, prefix="sim"):
    """Compile with iverilog and run vvp, returning the simulation's lines."""
    work.mkdir(parents=True, exist_ok=True)
    image = work / f"{name}.vvp"
    if image.exists():
        image.unlink()
    command = ["iverilog", "-g2012", "-gno-specify", "-DFUNCTIONAL", "-s", top, "-o", str(image)]
    command += [f"-D{define}" for define in defines] + list(sources)
    print(f"{prefix}: compiling {len(sources)} files", flush=True)
    status, lines, seconds = run_logged(command, work / f"{name}.compile.log", prefix, timeout, echo=False)
    if status != 0 or not image.exists():
        for line in [line for line in lines if "sorry: ifnone" not in line][-20:]:
            print(f"{prefix}: {line}", flush=True)
        raise CheckError(f"iverilog failed with status {status}, see {work / f'{name}.compile.log'}")
    print(f"{prefix}: compiled in {seconds:.0f} s", flush=True)
    status, lines, seconds = run_logged(["vvp", "-n", str(image)] + list(plusargs),
                                        work / f"{name}.sim.log", prefix, timeout)
    print(f"{prefix}: simulated in {seconds:.0f} s", flush=True)
    if status != 0:
        raise CheckError(f"vvp failed with status {status}, see {work / f'{name}.sim.log'}")
    return lines


def fail(script, message):
    print(f"{script}: FAIL {message}", flush=True)
    sys.exit(1)
