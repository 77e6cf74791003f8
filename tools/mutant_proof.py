#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from equiv import libraries

ROOT = Path(__file__).resolve().parents[1]

# Each survivor claimed equal at the ports is rebuilt with its one change in a copy of the RTL. Where the mutant sits
# in one instance of a module, a generate condition on that module's parameter keeps it to that instance, and the
# module itself is proved. Its ports carry all that the level sees of it, so a proof of the module covers the level.
LANE_BASE_LOAD = """      decide_base_q               <= fill_kind ? {2'b00, record_burst_tokens} : {{2{record_tokens[29]}}, record_tokens};
"""
LANE_BASE_ALWAYS = """  if (LANE_ID == 0) begin : g_mutant_base
    always_ff @(posedge clk) begin
      decide_base_q <= fill_kind ? {2'b00, record_burst_tokens} : {{2{record_tokens[29]}}, record_tokens};
    end
  end else begin : g_base
    always_ff @(posedge clk) begin
      if (refill_valid_q) begin
        decide_base_q <= fill_kind ? {2'b00, record_burst_tokens} : {{2{record_tokens[29]}}, record_tokens};
      end
    end
  end

  // ring answer
"""
LANE_SECOND_LOAD = """      writeback2_endpoint_q <= writeback_endpoint_q;
"""
LANE_SECOND_ALWAYS = """  if (LANE_ID == 0) begin : g_mutant_second
    always_ff @(posedge clk) begin
      if (phase_q) begin
        writeback2_endpoint_q <= writeback_endpoint_q;
      end
    end
  end else begin : g_second
    always_ff @(posedge clk) begin
      if (!phase_q) begin
        writeback2_endpoint_q <= writeback_endpoint_q;
      end
    end
  end

  // release queue, bit 99 set on a reinsertion
"""
LANE_SECOND_EARLY = LANE_SECOND_ALWAYS.replace("if (phase_q) begin\n        writeback2_endpoint_q <= writeback_endpoint_q",
                                               "if (!phase_q) begin\n        writeback2_endpoint_q <= decide_endpoint_q")
LANE_SWEEP = """      if (issue_sweep) begin
        sweep_count_q <= sweep_count_q + 1'b1;
        if (sweep_count_q == 9'd511) begin
          init_done_q <= 1'b1;
        end
      end
"""
LANE_SWEEP_DONE = LANE_SWEEP[:-1] + """ else if (LANE_ID == 0) begin
        init_done_q <= 1'b1;
      end
"""
# Issue takes only phase-0 cycles, so refills fall on phase 1, the only phase in which the two copies agree on the
# second write-back endpoint. On phase 0 the mutant's copy holds the newer endpoint, which it takes on phase 1.
PHASE_INVARIANT = ["!{read_valid_q} || {phase_q}", "!{multiply_valid_q} || !{phase_q}",
                   "!{refill_valid_q} || {phase_q}"]
SECOND_ENDPOINT = [
    "!({phase_q} && {writeback2_valid_q}) || ({a.writeback2_endpoint_q} == {b.writeback2_endpoint_q})",
    "!(!{phase_q} && {writeback_valid_q}) || ({b.writeback2_endpoint_q} == {writeback_endpoint_q})",
]

BROADCAST_JOIN = "below_q[{window_word_q[b][1:0], 3'(b)}]"
BROADCAST_WINDOW = "  for (genvar b = 0; b < BANKS; b++) begin : g_window\n"
BROADCAST_JOINED = "  logic [GROUP_W-1:0] below_joined;\n  assign below_joined = below_q | GROUP_W'(1 << 10);\n\n"

MUTANTS = {
    "top102": {
        "level": "shp_top", "module": "shp_lane", "parameters": {"LANE_ID": 0}, "macros": ["fakeram_256x64"],
        "stand_in": True,
        "instance": "u_pipe0.g_lane[0].u_lane",
        "change": "refill_valid_q stuck at 1 as the load condition of decide_base_q",
        "relation": {"decide_base_q": "decide_valid_q", "writeback_tokens_q": "writeback_valid_q",
                     "writeback2_tokens_q": "writeback2_valid_q"},
        "edits": [("rtl/shp_lane.sv", LANE_BASE_LOAD, ""),
                  ("rtl/shp_lane.sv", "  // ring answer\n", LANE_BASE_ALWAYS)],
    },
    "pipe104": {
        "level": "shp_pipe", "module": "shp_lane", "parameters": {"LANE_ID": 0}, "macros": ["fakeram_256x64"],
        "stand_in": True,
        "instance": "g_lane[0].u_lane",
        "change": "phase_q inverted as the load condition of writeback2_endpoint_q",
        "relation": {"writeback2_endpoint_q": None},
        "invariant": PHASE_INVARIANT + SECOND_ENDPOINT,
        "edits": [("rtl/shp_lane.sv", LANE_SECOND_LOAD, ""),
                  ("rtl/shp_lane.sv", "  // release queue, bit 99 set on a reinsertion\n", LANE_SECOND_ALWAYS)],
    },
    "pipe104_early": {
        "level": "shp_pipe", "module": "shp_lane", "parameters": {"LANE_ID": 0}, "macros": ["fakeram_256x64"],
        "stand_in": True,
        "instance": "g_lane[0].u_lane",
        "change": "writeback2_endpoint_q taken from the decide stage, one slot early",
        "relation": {"writeback2_endpoint_q": None},
        "invariant": PHASE_INVARIANT + SECOND_ENDPOINT,
        "edits": [("rtl/shp_lane.sv", LANE_SECOND_LOAD, ""),
                  ("rtl/shp_lane.sv", "  // release queue, bit 99 set on a reinsertion\n", LANE_SECOND_EARLY)],
    },
    "top105": {
        "level": "shp_top", "module": "shp_lane", "parameters": {"LANE_ID": 0}, "macros": ["fakeram_256x64"],
        "stand_in": True,
        "instance": "u_pipe1.g_lane[0].u_lane",
        "change": "init_done_q stuck at 1 where no sweep slot is issued",
        "edits": [("rtl/shp_lane.sv", LANE_SWEEP, LANE_SWEEP_DONE)],
    },
    "top3": {
        "level": "shp_top", "module": "ovl_broadcast", "parameters": {}, "macros": [],
        "instance": "u_broadcast",
        "change": "below_q[10] stuck at 1 in the window's join test",
        "edits": [("rtl/ovl_broadcast.sv", BROADCAST_JOIN, "below_joined[{window_word_q[b][1:0], 3'(b)}]"),
                  ("rtl/ovl_broadcast.sv", BROADCAST_WINDOW, BROADCAST_JOINED + BROADCAST_WINDOW)],
    },
}

# the macros ignore address and data while idle, so both copies hold them at zero then and the comparison sees
# only the pins that the memory uses
MACRO_PINS = [
    ("rtl/sram_sp_256x64.sv", "    .we_in   (mem_we),\n    .addr_in (mem_addr),\n    .wd_in   (mem_wdata),\n",
     "    .we_in   (mem_ce && mem_we),\n    .addr_in (mem_ce ? mem_addr : '0),\n"
     "    .wd_in   ((mem_ce && mem_we) ? mem_wdata : '0),\n"),
]


def replace_once(path, old, new):
    text = path.read_text()
    if text.count(old) != 1:
        raise SystemExit(f"mutant_proof: {path.name} holds {text.count(old)} copies of {old.strip()[:60]!r}")
    path.write_text(text.replace(old, new))


def copy_sources(design, source_root, target):
    target.mkdir(parents=True)
    for name in design["files"]:
        destination = target / name
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source_root / name, destination)
    for name, old, new in MACRO_PINS:
        if (target / name).is_file():
            replace_once(target / name, old, new)


def run(command, log, cwd, timeout=None):
    with log.open("w") as out:
        done = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    return done.returncode


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def prove(name, mutant, arguments, gatesyn, eqcheck):
    started = time.monotonic()
    work = (ROOT / arguments.work).resolve() / name
    if work.exists():
        shutil.rmtree(work)
    inputs = work / "in"
    source_root = (ROOT / arguments.source_root).resolve()
    design = json.loads((source_root / "designs" / f"{mutant['level']}.json").read_text())
    copy_sources(design, source_root, inputs / "original")
    copy_sources(design, source_root, inputs / "mutant")
    for file, old, new in mutant["edits"]:
        replace_once(inputs / "mutant" / file, old, new)

    if arguments.stand_in_only:
        said, state = stand_in(name, mutant, arguments, design["files"], work)
        lines = [f"{name}: {mutant['instance']} ({mutant['module']}), {mutant['change']}", f"{name}: {said}",
                 f"{name}: {'proved' if state == 'proved' else 'NOT PROVED'} by the stand-in alone, "
                 f"all {time.monotonic() - started:.0f} s"]
        (work / "result.txt").write_text("\n".join(lines) + "\n")
        return lines, state == "proved"

    libs = libraries(mutant["macros"])
    lib_words = [word for lib in libs for word in ("--lib", lib)]
    parameter_words = [f"-G{key}={value}" for key, value in mutant["parameters"].items()]

    # reference of the original, gates of the mutant with the stages that guide the search
    command = [gatesyn, "ref", "--top", mutant["module"], *parameter_words, "-o", "in/original.v",
               "--findings", "in/original.findings", *lib_words]
    command += [f"in/original/{file}" for file in design["files"]]
    if run(command, work / "ref.log", work) or not (inputs / "original.v").is_file():
        return [f"{name}: no reference was written, see {work / 'ref.log'}"], False
    command = [gatesyn, "--top", mutant["module"], *parameter_words, *lib_words, "--same-polarity",
               "--registers", "keep", "--threads", str(arguments.threads), "--stages", "in/stages",
               "-o", "in/mutant.v"]
    command += [f"in/mutant/{file}" for file in design["files"]]
    if run(command, work / "synth.log", work) or not (inputs / "mutant.v").is_file():
        return [f"{name}: the mutant was not synthesized, see {work / 'synth.log'}"], False

    findings = {line.split()[0] for line in (inputs / "original.findings").read_text().splitlines() if line.strip()}
    golden_x = "dont_care" if findings & {"x", "undriven", "full_case", "parallel_case"} else "free"
    job = [
        "input_paths:",
        "  - ['in/original.v', 'in/original.v.boxes']",
        "  - ['in/mutant.v', 'in/original.v.boxes']",
        f"verilog_design1_top: '{mutant['module']}'",
        f"verilog_design2_top: '{mutant['module']}'",
        f"liberty_files: {quoted(libs)}",
        "mode: reset",
        "reset: {rst_n: 0}",
        "reset_cycles: 1",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: ['clk']",
        "hints: ['in/stages']",
        f"budget_wall_s: {arguments.budget}",
        f"threads: {arguments.threads}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    proof_started = time.monotonic()
    try:
        status = run([eqcheck, "--config", "job.yaml"], work / "eqcheck.out", work, timeout=arguments.budget + 600)
    except subprocess.TimeoutExpired:
        status = None
    proof_s = time.monotonic() - proof_started
    verdicts = re.findall(r"Verdict: (.*)$", (work / "eqcheck.out").read_text(errors="replace"), re.M)
    verdict = verdicts[-1] if verdicts else "no verdict in the output"
    lines = [f"{name}: {mutant['instance']} ({mutant['module']}), {mutant['change']}",
             f"{name}: eqcheck {verdict}",
             f"{name}: eqcheck exit {status}, proof {proof_s:.0f} s, golden_x {golden_x}"]
    if status == 0 and verdict.startswith("EQUIVALENT"):
        outcome = "proved equal from reset by eqcheck"
    elif status == 1:
        outcome = "NOT PROVED: eqcheck found a difference"
    elif mutant.get("stand_in"):
        said, state = stand_in(name, mutant, arguments, design["files"], work)
        lines.append(f"{name}: {said}")
        outcome = {"proved": "proved equal by the stand-in, eqcheck gave no answer",
                   "different": "NOT PROVED: the stand-in found a difference"}.get(state, "NOT PROVED: no answer")
    else:
        outcome = "NOT PROVED: no answer"
    lines.append(f"{name}: {outcome}, all {time.monotonic() - started:.0f} s")
    (work / "result.txt").write_text("\n".join(lines) + "\n")
    return lines, not outcome.startswith("NOT")


# Where eqcheck gives no answer, Yosys builds a miter of the two copies and ABC's dprove proves it by induction with
# signal correspondence. The macros become ports (their inputs outputs, their outputs shared inputs), so both copies
# see one memory for as long as its pins agree. The miter starts from zeros, as sign-off's own proof does.
def stand_in(name, mutant, arguments, files, work):
    libs = [lib for lib in libraries(mutant["macros"]) if Path(lib).stem in mutant["macros"]]
    parameters = " ".join(f"-G {key}={value}" for key, value in mutant["parameters"].items())
    for side in ("original", "mutant"):
        script = [f"read_liberty -lib {lib}" for lib in libs]
        script += [f"read_slang -D SYNTHESIS {parameters} --top {mutant['module']} "
                   + " ".join(f"in/{side}/{file}" for file in files),
                   f"hierarchy -top {mutant['module']}", "proc", "flatten"]
        script += [f"expose -evert t:{macro}" for macro in mutant["macros"]]
        script += ["memory -nomap -nordff", "memory_map", "opt_clean", f"rename {mutant['module']} {side}"]
        (work / f"{side}.ys").write_text("\n".join(script) + "\n")
    if "relation" in mutant:
        relation = {} if arguments.no_relation else mutant["relation"]
        invariant = [] if arguments.no_relation else mutant.get("invariant", [])
        return step(work, relation, invariant)
    miter = ["script original.ys", "design -stash original", "script mutant.ys", "design -stash mutant",
             "design -copy-from original -as original original", "design -copy-from mutant -as mutant mutant",
             "miter -equiv -flatten -ignore_gold_x original mutant miter", "hierarchy -top miter",
             "setundef -undriven -zero", "setundef -init -zero", "opt -fast", "techmap", "opt -fast", "dffunmap",
             "abc -g AND", "opt_clean", "write_aiger -zinit miter.aig"]
    (work / "miter.ys").write_text("\n".join(miter) + "\n")
    if run([os.environ.get("YOSYS", "yosys"), "-q", "-l", "miter.log", "miter.ys"], work / "yosys.out", work):
        return f"no miter was built, see {work / 'miter.log'}", "failed"
    started = time.monotonic()
    try:
        run([os.environ.get("YOSYS_ABC", "yosys-abc"), "-c", "read_aiger miter.aig; print_stats; dprove -v"],
            work / "dprove.log", work, timeout=arguments.budget)
        output = (work / "dprove.log").read_text(errors="replace")
    except subprocess.TimeoutExpired:
        output = ""
    seconds = time.monotonic() - started
    if "Networks are equivalent" in output:
        return f"dprove: networks are equivalent from a start of zeros, {seconds:.0f} s", "proved"
    if re.search(r"not equivalent|was asserted", output, re.I):
        return f"dprove: networks differ, {seconds:.0f} s", "different"
    return f"dprove: no answer in {seconds:.0f} s", "undecided"


# A relation between the two copies' registers, stated for the mutant, is proved inductive in one step: each
# register equal in both, but those named, which are equal while their guard register is set. With the registers cut
# open into ports, the step is one combinational problem. An invariant may add terms over the registers of either
# copy. The step also shows that a reset cycle from any state that both copies share leads into the relation, which
# then holds from reset on, so their ports agree.
def step(work, relation, invariant=()):
    for side in ("original", "mutant"):
        script = [f"script {side}.ys", "dffunmap", "expose -evert-dff t:$dff", "opt_clean",
                  f"write_verilog -noattr {side}_step.v"]
        (work / f"{side}_step.ys").write_text("\n".join(script) + "\n")
        if run([os.environ.get("YOSYS", "yosys"), "-q", "-l", f"{side}_step.log", f"{side}_step.ys"],
               work / "yosys.out", work):
            return f"no step model was built, see {work / f'{side}_step.log'}", "failed"
    ports = {side: re.findall(r"^\s+(input|output)\s+(?:\[(\d+):0\]\s+)?(\\\S+|\w+)\s*;",
                              (work / f"{side}_step.v").read_text(), re.M) for side in ("original", "mutant")}
    if sorted(ports["original"]) != sorted(ports["mutant"]):
        return "the two copies have other ports or registers", "different"
    try:
        (work / "step_check.v").write_text(step_check(ports["original"], relation, invariant))
    except KeyError as error:
        return f"the invariant names {error}, which is no register of the lane", "failed"
    script = ["read_verilog original_step.v mutant_step.v step_check.v", "hierarchy -top step_check", "proc",
              "flatten", "setundef -undriven -zero", "opt -fast", "techmap", "opt -fast", "abc -g AND", "opt_clean",
              "write_aiger -zinit step.aig"]
    (work / "step.ys").write_text("\n".join(script) + "\n")
    if run([os.environ.get("YOSYS", "yosys"), "-q", "-l", "step.log", "step.ys"], work / "yosys.out", work):
        return f"no step was built, see {work / 'step.log'}", "failed"
    run([os.environ.get("YOSYS_ABC", "yosys-abc"), "-c", "read_aiger step.aig; print_stats; iprove -v"],
        work / "iprove.log", work)
    output = (work / "iprove.log").read_text(errors="replace")
    stated = ", ".join(f"{register} while {guard}" if guard else register
                       for register, guard in relation.items()) or "none"
    if invariant:
        stated += f"; invariant of {len(invariant)} terms"
    if "UNSATISFIABLE" in output:
        return (f"step: the relation holds in one step and after a reset, and the ports agree, from any state that "
                f"both copies share (guarded: {stated})"), "proved"
    if "SATISFIABLE" in output:
        return f"step fails: the relation breaks or a port differs (guarded: {stated})", "different"
    return "step: no answer", "undecided"


def step_check(ports, relation, invariant=()):
    def plain(name):
        return name.lstrip("\\")

    def pin(name):
        return f".{name} " if name.startswith("\\") else f".{name}"

    inputs = [(int(width or 0) + 1, name) for kind, width, name in ports if kind == "input"]
    outputs = [(int(width or 0) + 1, name) for kind, width, name in ports if kind == "output"]
    shared = [(width, name) for width, name in inputs if not plain(name).endswith(".q")]
    states = [(width, name) for width, name in inputs if plain(name).endswith(".q")]
    results = [(width, name) for width, name in outputs if not plain(name).endswith(".d")]
    nexts = [(width, name) for width, name in outputs if plain(name).endswith(".d")]
    state_index = {plain(name)[:-2]: k for k, (_, name) in enumerate(states)}
    next_index = {plain(name)[:-2]: k for k, (_, name) in enumerate(nexts)}

    # registers outside the relation are one input to both copies
    declared = [f"  input [{width - 1}:0] i{k}" for k, (width, _) in enumerate(shared)]
    for k, (width, name) in enumerate(states):
        if plain(name)[:-2] in relation:
            declared += [f"  input [{width - 1}:0] a{k}", f"  input [{width - 1}:0] b{k}"]
        else:
            declared.append(f"  input [{width - 1}:0] s{k}")
    lines = ["module step_check (", ",\n".join(declared + ["  output bad"]), ");"]
    for side, module in (("a", "original"), ("b", "mutant")):
        lines += [f"  wire [{width - 1}:0] {side}o{k};" for k, (width, _) in enumerate(results)]
        lines += [f"  wire [{width - 1}:0] {side}n{k};" for k, (width, _) in enumerate(nexts)]
        pins = [f"    {pin(name)}(i{k})" for k, (_, name) in enumerate(shared)]
        pins += [f"    {pin(name)}({side if plain(name)[:-2] in relation else 's'}{k})"
                 for k, (_, name) in enumerate(states)]
        pins += [f"    {pin(name)}({side}o{k})" for k, (_, name) in enumerate(results)]
        pins += [f"    {pin(name)}({side}n{k})" for k, (_, name) in enumerate(nexts)]
        lines += [f"  {module} u_{side} (", ",\n".join(pins), "  );"]

    now = [f"(!s{state_index[guard]} || (a{state_index[register]} == b{state_index[register]}))"
           for register, guard in relation.items() if guard]
    following = []
    for register, k in next_index.items():
        if register in relation:
            if relation[register]:
                following.append(f"(!an{next_index[relation[register]]} || (an{k} == bn{k}))")
        else:
            following.append(f"(an{k} == bn{k})")

    # invariant terms, once on the present registers and once on the next
    def term(expression, present):
        def name(match):
            side, register = match.group(1), match.group(2)
            if present:
                k = state_index[register]
                return f"{side or ('a' if register in relation else 's')}{k}"
            return f"{'b' if side == 'b' else 'a'}n{next_index[register]}"
        return "(" + re.sub(r"\{(?:(a|b)\.)?([^{}]+)\}", name, expression) + ")"

    now += [term(expression, True) for expression in invariant]
    following += [term(expression, False) for expression in invariant]

    # a reset cycle from a shared state
    reset = next(k for k, (_, name) in enumerate(shared) if plain(name) == "rst_n")
    same = [f"(a{k} == b{k})" for k, (_, name) in enumerate(states) if plain(name)[:-2] in relation]
    agree = [f"(ao{k} == bo{k})" for k in range(len(results))]
    lines.append("  wire related = " + (" &&\n    ".join(now) or "1'b1") + ";")
    lines.append("  wire related_next = " + " &&\n    ".join(following) + ";")
    lines.append("  wire agree = " + " &&\n    ".join(agree) + ";")
    lines.append("  wire shared_reset = !i" + str(reset) + "[0] && " + (" && ".join(same) or "1'b1") + ";")
    lines.append("  assign bad = (related && !(related_next && agree)) || (shared_reset && !related_next);")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutants", nargs="*", default=["top102"])
    parser.add_argument("--work", default="build/checks/mutants")
    parser.add_argument("--source-root", default=".")
    parser.add_argument("--budget", type=int, default=900)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--stand-in-only", action="store_true")
    parser.add_argument("--no-relation", action="store_true")
    arguments = parser.parse_args()
    gatesyn = os.environ.get("GATESYN", "gatesyn")
    eqcheck = os.environ.get("EQCHECK", "eqcheck")

    unknown = [name for name in arguments.mutants if name not in MUTANTS]
    if unknown:
        print(f"mutant_proof: unknown mutants {' '.join(unknown)}; known: {' '.join(MUTANTS)}")
        return 2
    failed = []
    for name in arguments.mutants:
        lines, proved = prove(name, MUTANTS[name], arguments, gatesyn, eqcheck)
        print("\n".join(lines), flush=True)
        if not proved:
            failed.append(name)
    if failed:
        print(f"mutant_proof: not proved: {' '.join(failed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
