#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# seq_models.py : sequential cell models against the kit's models
# ----------------------------------------------------------------------------
"""Check the generated sequential cell models against the kit's models.

Every generated model (RVT, LVT and SLVT) runs next to the kit's RVT model in
Icarus on the same random stimulus, and every output must match at every
check. A model with scan enable ignored must make the comparison fail. The
ICG is driven through a fixed sequence, and two flops in series on one clock
must shift by exactly one stage per edge in both Icarus and Verilator.
"""

import argparse
import os
import re
import subprocess
import sys

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "scripts"))
import vt_models  # noqa: E402

KIT_SEQ = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
KIT_SUFFIX = "_ASAP7_75t_KIT"
STEPS = 4000
WARM_UP = 8
FLAWED_CELL = "SDFHx1_ASAP7_75t_L"
TIME_LIMIT = 600

HEADER = re.compile(r"^module (\w+) \(([^)]*)\);\n  output ([^;]*);\n  input ([^;]*);", re.M)
RESULT = re.compile(r"^RESULT (\S+) (\S+) checks (\d+) mismatches (\d+) zero (\d) one (\d)$", re.M)


def run(command, log, limit=TIME_LIMIT):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=limit)
    except FileNotFoundError:
        output, status = f"{command[0]}: not found\n", 127
    except subprocess.TimeoutExpired:
        output, status = f"{' '.join(command)}: timed out after {limit} s\n", 124
    else:
        output, status = result.stdout, result.returncode
    with open(log, "w") as handle:
        handle.write(output)
    return status, output


# ============================================================================
# Random comparison
# ============================================================================
def control_pins(liberty):
    """Clock pins and asynchronous pins (with their active level) per cell."""
    library = vt_models.read_liberty(liberty)
    cells = {}
    for cell in (cell for group in library.find("library") for cell in group.find("cell")):
        clocks = [pin.args[0] for pin in cell.find("pin")
                  if pin.get("direction") == "input" and pin.get("clock") == "true"]
        asynchronous = {}
        for group in cell.find("ff") + cell.find("latch"):
            for name in ("clear", "preset"):
                expression = group.get(name)
                if not expression:
                    continue
                match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_]\w*)\s*", expression)
                if not match:
                    raise vt_models.ModelError(f"{cell.args[0]}: {name} '{expression}' is not a pin")
                asynchronous[match.group(2)] = 0 if match.group(1) else 1
        cells[cell.args[0]] = (clocks, asynchronous)
    return cells


def model_headers(path):
    with open(path) as handle:
        text = handle.read()
    headers = {}
    for match in HEADER.finditer(text):
        outputs = [name.strip() for name in match.group(3).split(",")]
        inputs = [name.strip() for name in match.group(4).split(",")]
        headers[match.group(1)] = (outputs, inputs)
    return headers


def compare_bench(headers, pins):
    lines = ["`timescale 1ns/10ps", "module compare_tb;",
             "  reg clk;", "  reg [7:0] data;", "  reg [1:0] control;",
             "  integer seed, step;", ""]
    checks = []
    reports = []
    for index, (name, (outputs, inputs)) in enumerate(sorted(headers.items())):
        base = name[:-len(vt_models.RVT_SUFFIX)]
        clocks, asynchronous = pins[name]
        connections = []
        data_bit = 0
        control_bit = 0
        for pin in inputs:
            if pin in clocks:
                connections.append(f".{pin}(clk)")
            elif pin in asynchronous:
                invert = "~" if asynchronous[pin] == 0 else ""
                connections.append(f".{pin}({invert}control[{control_bit}])")
                control_bit += 1
            else:
                connections.append(f".{pin}(data[{data_bit}])")
                data_bit += 1
        if not clocks or control_bit > 2 or data_bit > 8:
            raise vt_models.ModelError(f"{name}: pins {inputs} do not fit the bench")

        instances = [("kit", base + KIT_SUFFIX)] + [
            (flavour.lower(), base + suffix) for flavour, suffix in vt_models.FLAVOURS]
        for label, module in instances:
            wires = ", ".join(f"c{index}_{label}_{pin}" for pin in outputs)
            ports = ", ".join([f".{pin}(c{index}_{label}_{pin})" for pin in outputs] + connections)
            lines.append(f"  wire {wires};")
            lines.append(f"  {module} c{index}_{label} ({ports});")
        for label, module in instances[1:]:
            lines.append(f"  integer c{index}_{label}_checks = 0, c{index}_{label}_bad = 0;")
        lines.append(f"  reg c{index}_zero = 0, c{index}_one = 0;")
        lines.append("")

        for pin in outputs:
            kit = f"c{index}_kit_{pin}"
            checks.append(f"    if ({kit} === 1'b0) c{index}_zero = 1;")
            checks.append(f"    if ({kit} === 1'b1) c{index}_one = 1;")
            for label, module in instances[1:]:
                own = f"c{index}_{label}_{pin}"
                counter = f"c{index}_{label}_bad"
                checks.append(f"    c{index}_{label}_checks = c{index}_{label}_checks + 1;")
                checks.append(f"    if ({own} !== {kit}) begin")
                checks.append(f"      {counter} = {counter} + 1;")
                checks.append(f"      if ({counter} <= 3) $display(\"MISMATCH %0t {module} {pin} "
                              f"model %b kit %b\", $time, {own}, {kit});")
                checks.append("    end")
        for label, module in instances[1:]:
            reports.append(f"    $display(\"RESULT {module} {label} checks %0d mismatches %0d "
                           f"zero %0d one %0d\", c{index}_{label}_checks, c{index}_{label}_bad, "
                           f"c{index}_zero, c{index}_one);")

    lines += ["  task check;", "  begin"] + checks + ["  end", "  endtask", ""]

    # Clock edges, data and controls never move together
    lines += [
        "  initial begin",
        "    seed = 1;",
        "    #1 clk = 0; data = 0; control = 0;",
        f"    for (step = 0; step < {STEPS}; step = step + 1) begin",
        f"      #1 if (step >= {WARM_UP}) check;",
        "      #1.5 data = $random(seed);",
        "      control[0] = ($random(seed) & 3) == 0;",
        "      control[1] = ($random(seed) & 3) == 0;",
        f"      #1 if (step >= {WARM_UP}) check;",
        "      #1.5 clk = ~clk;",
        "    end",
    ] + reports + ["    $display(\"DONE\");", "    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


def compare(work, label, kit_copy, models, pins):
    headers = model_headers(models[0])
    bench = os.path.join(work, f"compare_{label}.v")
    with open(bench, "w") as handle:
        handle.write(compare_bench(headers, pins))
    binary = os.path.join(work, f"compare_{label}.vvp")
    status, output = run(["iverilog", "-o", binary, bench, kit_copy] + models,
                         os.path.join(work, f"compare_{label}.build.log"))
    if status:
        return None, f"iverilog exit {status}: {output.strip().splitlines()[-1:] }"
    status, output = run(["vvp", "-n", binary], os.path.join(work, f"compare_{label}.log"))
    if status or not re.search(r"^DONE$", output, re.M):
        return None, f"vvp exit {status} without DONE"

    expected = {(name[:-len(vt_models.RVT_SUFFIX)] + suffix, flavour.lower())
                for name in headers for flavour, suffix in vt_models.FLAVOURS}
    results = {}
    for match in RESULT.finditer(output):
        results[(match.group(1), match.group(2))] = tuple(int(value) for value in match.groups()[2:])
    problems = []
    if set(results) != expected:
        problems.append(f"{len(expected - set(results))} results missing")
    for key, (checks, mismatches, zero, one) in sorted(results.items()):
        if mismatches or not checks or not (zero and one):
            problems.append(f"{key[0]}: {mismatches} of {checks} checks differ"
                            f"{'' if zero and one else ', output never toggled'}")
    mismatch_lines = re.findall(r"^MISMATCH .*$", output, re.M)
    return (results, problems, mismatch_lines), None


# ============================================================================
# Directed cases
# ============================================================================
ICG_BENCH = """`timescale 1ns/10ps
module icg_tb;
  reg clk, ena, se;
  wire gclk_kit, gclk_model;
  integer errors = 0;

  ICGx4_ASAP7_75t_KIT kit (.GCLK(gclk_kit), .ENA(ena), .SE(se), .CLK(clk));
  ICGx4_ASAP7_75t_R model (.GCLK(gclk_model), .ENA(ena), .SE(se), .CLK(clk));

  task verify(input value, input [8*32-1:0] label);
  begin
    #1;
    if (gclk_kit !== value || gclk_model !== value) begin
      errors = errors + 1;
      $display("ICG FAIL %0s: GCLK expected %b, kit %b, model %b", label, value, gclk_kit, gclk_model);
    end else
      $display("ICG %0s: GCLK %b", label, gclk_model);
  end
  endtask

  initial begin
    clk = 0; ena = 0; se = 0;
    verify(0, "low, disabled");
    clk = 1; verify(0, "rise, disabled");
    ena = 1; verify(0, "enable while high");
    clk = 0; verify(0, "fall, enabled");
    clk = 1; verify(1, "rise, enabled");
    ena = 0; verify(1, "disable while high");
    clk = 0; verify(0, "fall, disabled");
    ena = 1; #1 ena = 0; verify(0, "enable pulse while low");
    clk = 1; verify(0, "rise after the pulse");
    clk = 0; se = 1; verify(0, "scan enable while low");
    clk = 1; verify(1, "rise, scan enable");
    se = 0; verify(1, "scan enable off while high");
    clk = 0; verify(0, "fall, all off");
    clk = 1; verify(0, "rise, all off");
    $display("ICG %s", errors != 0 ? "FAIL" : "PASS");
    $finish;
  end
endmodule
"""

SERIES_BENCH = """`timescale 1ns/10ps
module series_tb;
  reg clk = 0;
  reg data = 0;
  reg rst_n = 0;
  wire first_n, second_n, gated_n, gclk, sync_first_n, sync_second_n;
  integer errors = 0;

  SDFHx1_ASAP7_75t_L first (.QN(first_n), .D(data), .SE(1'b0), .SI(1'b0), .CLK(clk));
  SDFHx1_ASAP7_75t_L second (.QN(second_n), .D(first_n), .SE(1'b0), .SI(1'b0), .CLK(clk));
  ICGx4_ASAP7_75t_R gate (.GCLK(gclk), .ENA(1'b1), .SE(1'b0), .CLK(clk));
  SDFHx1_ASAP7_75t_L gated (.QN(gated_n), .D(first_n), .SE(1'b0), .SI(1'b0), .CLK(gclk));

  // Reset synchronizer as in the core
  DFFASRHQNx1_ASAP7_75t_L sync_first (.QN(sync_first_n), .D(1'b1), .RESETN(rst_n), .SETN(1'b1), .CLK(clk));
  DFFASRHQNx1_ASAP7_75t_SL sync_second (.QN(sync_second_n), .D(~sync_first_n), .RESETN(rst_n), .SETN(1'b1), .CLK(clk));

  always #5 clk = ~clk;

  task verify(input [4:0] value, input [8*16-1:0] label);
  begin
    if ({first_n, second_n, gated_n, sync_first_n, sync_second_n} !== value) begin
      errors = errors + 1;
      $display("SERIES FAIL %0s: QN of first second gated sync_first sync_second %b%b%b%b%b, expected %b",
               label, first_n, second_n, gated_n, sync_first_n, sync_second_n, value);
    end else
      $display("SERIES %0s: QN of first second gated sync_first sync_second %b%b%b%b%b",
               label, first_n, second_n, gated_n, sync_first_n, sync_second_n);
  end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    verify(5'b10011, "in reset");
    data = 1;
    rst_n = 1;
    @(negedge clk);
    verify(5'b00001, "one edge");
    @(negedge clk);
    verify(5'b01100, "two edges");
    $display("SERIES %s", errors != 0 ? "FAIL" : "PASS");
    $finish;
  end
endmodule
"""


def directed(work, name, bench_text, sources, verilator=False):
    bench = os.path.join(work, f"{name}.v")
    with open(bench, "w") as handle:
        handle.write(bench_text)
    top = bench_text.split("module ", 1)[1].split(";", 1)[0]
    if verilator:
        folder = os.path.join(work, f"{name}_obj")
        status, output = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Mdir", folder,
                              "-o", top, "--top-module", top, bench] + sources,
                             os.path.join(work, f"{name}.build.log"))
        command = [os.path.join(folder, top)]
    else:
        binary = os.path.join(work, f"{name}.vvp")
        status, output = run(["iverilog", "-o", binary, "-s", top, bench] + sources,
                             os.path.join(work, f"{name}.build.log"))
        command = ["vvp", "-n", binary]
    if status:
        return False, [f"build exit {status}"] + output.strip().splitlines()[-5:]
    status, output = run(command, os.path.join(work, f"{name}.log"))
    lines = [line for line in output.splitlines() if re.match(r"(ICG|SERIES) ", line)]
    passed = status == 0 and bool(re.search(r"^(ICG|SERIES) PASS$", output, re.M))
    return passed, lines or [f"exit {status}, no verdict"]


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True, help="folder for models, benches and logs")
    args = parser.parse_args(argv)
    os.makedirs(args.work, exist_ok=True)
    failures = []

    # Models and the kit's models under their own suffix
    models_dir = os.path.join(args.work, "models")
    status, output = run([sys.executable, os.path.join(HERE, "..", "..", "scripts", "vt_models.py"),
                          "--output", models_dir], os.path.join(args.work, "vt_models.log"))
    print(output.strip())
    if status:
        print("FAIL selftest vt_models: the models were not written")
        return 1
    models = [os.path.join(models_dir, f"seq_{flavour.lower()}.v") for flavour, _ in vt_models.FLAVOURS]
    kit_source = os.path.join(vt_models.platform_dir(), "verilog", "stdcell", KIT_SEQ)
    if not os.path.isfile(kit_source):
        print(f"FAIL selftest vt_models: missing {kit_source}")
        return 1
    with open(kit_source) as handle:
        kit_text = vt_models.RVT_NAME.sub(KIT_SUFFIX, handle.read())
    kit_copy = os.path.join(args.work, "kit_seq.v")
    with open(kit_copy, "w") as handle:
        handle.write(kit_text)
    pins = control_pins(vt_models.seq_liberty())

    # Random comparison
    outcome, error = compare(args.work, "models", kit_copy, models, pins)
    if error:
        failures.append(f"comparison did not run: {error}")
    else:
        results, problems, mismatches = outcome
        checks = sum(value[0] for value in results.values())
        print(f"compare: {len(results)} models against the kit, {checks} checks, "
              f"{len(problems)} failing")
        for line in problems + mismatches[:10]:
            print(f"  {line}")
        if problems:
            failures.append("models differ from the kit")

    # The same comparison must catch a model with scan enable ignored
    flawed_dir = os.path.join(args.work, "flawed")
    os.makedirs(flawed_dir, exist_ok=True)
    with open(models[1]) as handle:
        text = handle.read()
    start = text.index(f"module {FLAWED_CELL} ")
    end = text.index("endmodule", start)
    flawed_model = re.sub(r"IQN <= [^;]*;", "IQN <= ~D;", text[start:end])
    flawed = [models[0], os.path.join(flawed_dir, "seq_lvt.v"), models[2]]
    with open(flawed[1], "w") as handle:
        handle.write(text[:start] + flawed_model + text[end:])
    outcome, error = compare(args.work, "flawed", kit_copy, flawed, pins)
    if error:
        failures.append(f"flawed comparison did not run: {error}")
    else:
        results, problems, mismatches = outcome
        caught = [line for line in problems if line.startswith(FLAWED_CELL + ":")]
        print(f"compare with {FLAWED_CELL} ignoring SE: {len(problems)} failing")
        for line in problems + mismatches[:3]:
            print(f"  {line}")
        if len(problems) != 1 or len(caught) != 1:
            failures.append(f"the flawed {FLAWED_CELL} was not caught alone")

    # Directed cases
    cases = (("icg", ICG_BENCH, [kit_copy, models[0]], False),
             ("series_icarus", SERIES_BENCH, models, False),
             ("series_verilator", SERIES_BENCH, models, True))
    for name, bench, sources, verilator in cases:
        passed, lines = directed(args.work, name, bench, sources, verilator)
        print(f"{name}:")
        for line in lines:
            print(f"  {line}")
        if not passed:
            failures.append(f"{name} failed")

    if failures:
        for failure in failures:
            print(f"FAIL selftest vt_models: {failure}")
        return 1
    print("PASS selftest vt_models: every model matches the kit, the flawed model is caught, "
          "ICG and series cases hold")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
