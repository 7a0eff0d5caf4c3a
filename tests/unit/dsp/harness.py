# ============================================================================
# harness.py
# Verilator unit benches driven from Python vectors
# ============================================================================
"""Runs one signal-processing module under Verilator against Python vectors.

The bench is written from the port lists, so each unit test only gives its
ports, its stimulus beats and the expected output beats. Every beat is
driven for one cycle, and every cycle with the output valid is logged.
"""
import os
import random
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
BUILD = Path(os.environ.get("DSP_BUILD", ROOT / "build" / "dsp")).resolve()
JOBS = os.environ.get("DSP_JOBS", "4")


def pack(values, width):
    """Packed array [n-1:0][width-1:0] from a list, element 0 in the low bits."""
    word = 0
    mask = (1 << width) - 1
    for index, value in enumerate(values):
        word |= (int(value) & mask) << (index * width)
    return word


def unpack(word, width, count, signed=False):
    mask = (1 << width) - 1
    values = []
    for index in range(count):
        value = (word >> (index * width)) & mask
        if signed and value >> (width - 1):
            value -= 1 << width
        values.append(value)
    return values


class Port:
    def __init__(self, name, width, count=1, signed=False):
        self.name = name
        self.width = width
        self.count = count
        self.signed = signed

    @property
    def bits(self):
        return self.width * self.count

    def declaration(self):
        if self.count == 1:
            return f"logic [{self.width - 1}:0] {self.name};"
        return f"logic [{self.count - 1}:0][{self.width - 1}:0] {self.name};"

    def encode(self, value):
        if self.count == 1:
            return int(value) & ((1 << self.width) - 1)
        return pack(value, self.width)

    def decode(self, word):
        values = unpack(word, self.width, self.count, self.signed)
        return values[0] if self.count == 1 else values


class Unit:
    """One module, its ports and its fixed latency."""

    def __init__(self, module, files, inputs, outputs, latency, parameters=None,
                 handshake=True, ties=None):
        self.handshake = handshake
        self.ties = ties or {}
        self.module = module
        self.files = [ROOT / "rtl" / name for name in files]
        self.inputs = inputs
        self.outputs = outputs
        self.latency = latency
        self.parameters = parameters or {}

    # ------------------------------------------------------------------------
    # Bench text
    # ------------------------------------------------------------------------
    def bench(self, beats, drain):
        input_bits = 1 + sum(port.bits for port in self.inputs)
        output_bits = sum(port.bits for port in self.outputs)
        lines = ["module unit_tb;", "  logic clk = 1'b0;", "  logic rst_n = 1'b0;",
                 "  logic in_valid;", "  logic out_valid;"]
        lines += ["  " + port.declaration() for port in self.inputs + self.outputs]
        lines += [f"  logic [{input_bits - 1}:0] stimulus [{beats}];",
                  f"  logic [{input_bits - 1}:0] current = '0;",
                  "  int cycle = 0;", "  int log_file;", ""]
        names = ", ".join(["in_valid"] + [port.name for port in self.inputs])
        lines.append(f"  assign {{{names}}} = current;")
        if self.parameters:
            overrides = ", ".join(f".{key}({value})" for key, value in self.parameters.items())
            lines.append(f"  {self.module} #({overrides}) dut (")
        else:
            lines.append(f"  {self.module} dut (")
        connections = ["clk", "rst_n", "in_valid", "out_valid"] if self.handshake else ["clk"]
        connections += [port.name for port in self.inputs + self.outputs]
        connections = [f"{name}({name})" for name in connections]
        connections += [f"{name}({value})" for name, value in self.ties.items()]
        lines.append(",\n".join(f"    .{connection}" for connection in connections))
        lines += ["  );", "", "  always #1 clk = ~clk;", ""]
        if not self.handshake:
            # a module without handshake is a fixed pipeline, so the bench
            # delays in_valid itself to mark its outputs
            lines += [f"  logic [{self.latency - 1}:0] valid_delay = '0;",
                      "  always @(posedge clk) valid_delay <= "
                      + ("in_valid;" if self.latency == 1 else
                         f"{{valid_delay[{self.latency - 2}:0], in_valid}};"),
                      f"  assign out_valid = valid_delay[{self.latency - 1}];", ""]
        outputs = ", ".join(port.name for port in self.outputs)
        lines += ["  always @(posedge clk) begin",
                  "    cycle <= cycle + 1;",
                  "    if (rst_n && out_valid) begin",
                  f"      $fwrite(log_file, \"%0d %h\\n\", cycle, {{{outputs}}});",
                  "    end",
                  "  end", "",
                  "  initial begin",
                  "    $readmemh(\"stimulus.hex\", stimulus);",
                  "    log_file = $fopen(\"outputs.log\", \"w\");",
                  "    repeat (4) @(posedge clk);",
                  "    rst_n <= 1'b1;",
                  "    @(posedge clk);",
                  f"    for (int i = 0; i < {beats}; i++) begin",
                  "      current <= stimulus[i];",
                  "      @(posedge clk);",
                  "    end",
                  "    current <= '0;",
                  f"    repeat ({drain}) @(posedge clk);",
                  "    $fclose(log_file);",
                  "    $display(\"UNIT BENCH DONE\");",
                  "    $finish;",
                  "  end", "endmodule", ""]
        return "\n".join(lines), output_bits

    # ------------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------------
    def run(self, name, beats, expected, inject=False):
        """Drive the beats (dicts, or None for an idle cycle) and compare.

        A beat with "idle" set holds its inputs without in_valid.
        expected is a list of (beat index, output dict) in output order; the
        output must appear exactly latency cycles after that beat.
        """
        work = BUILD / name
        work.mkdir(parents=True, exist_ok=True)
        text, output_bits = self.bench(len(beats), self.latency + 24)
        bench_file = work / "unit_tb.sv"
        if not bench_file.exists() or bench_file.read_text() != text:
            bench_file.write_text(text)

        words = []
        for beat in beats:
            if beat is None:
                words.append(0)
                continue
            word = 0 if beat.get("idle") else 1
            for port in self.inputs:
                word = (word << port.bits) | port.encode(beat[port.name])
            words.append(word)
        if inject:
            words = [word ^ (1 << 3) if word else word for word in words]
        hex_digits = (1 + sum(port.bits for port in self.inputs) + 3) // 4
        (work / "stimulus.hex").write_text("".join(f"{w:0{hex_digits}x}\n" for w in words))

        binary = work / "obj" / "Vunit_tb"
        sources = [work / "unit_tb.sv"] + self.files
        stamp = max(os.path.getmtime(path) for path in sources)
        if not binary.exists() or os.path.getmtime(binary) < stamp:
            command = ["verilator", "--binary", "--timing", "-j", JOBS, "-Wno-fatal",
                       "-Wno-lint", "-Wno-style", "--top-module", "unit_tb",
                       "-Mdir", str(work / "obj")] + [str(path) for path in sources]
            build = subprocess.run(command, cwd=work, capture_output=True, text=True)
            if build.returncode != 0:
                return [f"build failed:\n{build.stderr[-3000:]}"]
        result = subprocess.run([str(binary)], cwd=work, capture_output=True, text=True,
                                timeout=600)
        if result.returncode != 0 or "UNIT BENCH DONE" not in result.stdout:
            return [f"simulation failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}"]
        return self.compare(work, beats, expected, output_bits)

    def compare(self, work, beats, expected, output_bits):
        # Beat i is sampled at rising edge 5 + i, and a result registered at
        # edge n is logged with the count n.
        first_cycle = 4
        logged = []
        for line in (work / "outputs.log").read_text().split():
            logged.append(line)
        records = [(int(logged[i]), int(logged[i + 1], 16)) for i in range(0, len(logged), 2)]
        errors = []
        if len(records) != len(expected):
            errors.append(f"{len(records)} outputs seen, {len(expected)} expected")
        for index, ((cycle, word), (source, values)) in enumerate(zip(records, expected)):
            decoded = {}
            shift = output_bits
            for port in self.outputs:
                shift -= port.bits
                decoded[port.name] = port.decode((word >> shift) & ((1 << port.bits) - 1))
            want_cycle = first_cycle + source + self.latency
            if cycle != want_cycle:
                errors.append(f"output {index}: cycle {cycle}, expected {want_cycle}")
            for key, value in values.items():
                if decoded[key] != value:
                    errors.append(f"output {index} (beat {source}) {key}: got {decoded[key]}, "
                                  f"expected {value}")
            if len(errors) > 8:
                break
        return errors


def with_gaps(beats, seed, idle_share=0.2):
    """Insert idle cycles between beats, returning the beats and their slots."""
    generator = random.Random(seed)
    slots = []
    out = []
    for beat in beats:
        while generator.random() < idle_share:
            out.append(None)
        slots.append(len(out))
        out.append(beat)
    return out, slots
