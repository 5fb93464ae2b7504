#!/usr/bin/env python3
# ===========================================================================
# run_model.py : check a Murphi model with rumur
# ===========================================================================
"""A run passes only if the verifier finishes within the limit, reports no
error and prints its state count. A run with a planted bug passes only if
the verifier reports an error."""

import argparse
import os
import re
import subprocess
import sys
import time

# Planted bugs: model, text to replace (exactly once), replacement.
PLANTS = {
    "pipeline-no-line-guard": (
        "slot_pipeline.m",
        "u.grant := !(replay_active & replay_slot = writer[e].slot",
        "u.grant := true | !(replay_active & replay_slot = writer[e].slot",
    ),
    "pipeline-abort-no-drain": (
        "slot_pipeline.m",
        "    if reader.phase = R_DRAINED then\n      reader.phase := R_RELEASE;\n"
        "    else\n      reader.aborted := true;\n    end;",
        "    reader.phase := R_RELEASE;",
    ),
    "pipeline-trigger-no-wait": (
        "slot_pipeline.m",
        "    if update.op = OP_NONE & !count_moved then",
        "    if true then",
    ),
    "pipeline-trigger-after-step": (
        "slot_pipeline.m",
        "    if update.op = OP_NONE & !count_moved then",
        "    if update.op = OP_NONE then",
    ),
    "pipeline-trigger-no-hold": (
        "slot_pipeline.m",
        "  elsif update.op = OP_TRIGGER | update.op = OP_PRESET then",
        "  elsif update.op = OP_PRESET then",
    ),
    "pipeline-preset-no-hold": (
        "slot_pipeline.m",
        "  elsif update.op = OP_TRIGGER | update.op = OP_PRESET then",
        "  elsif update.op = OP_TRIGGER then",
    ),
    "pipeline-preset-no-fence": (
        "slot_pipeline.m",
        "  FENCE      : 1;",
        "  FENCE      : 0;",
    ),
    "pipeline-preset-keeps-writing": (
        "slot_pipeline.m",
        "          if entry[s][e].state != FREE then\n            entry_drop(s, e);",
        "          if entry[s][e].state = COMPLETE then\n            entry_drop(s, e);",
    ),
    "no-line-guard": (
        "slot_messages.m",
        "if replay_active & replay_slot = w.slot & replay_lines <= w.line then",
        "if false then",
    ),
    "stuck-writer": (
        "slot_messages.m",
        'rule "writer: line written"\n    writer[e].phase = W_WRITE',
        'rule "writer: line written"\n    false',
    ),
    "no-frame-done": (
        "slot_messages.m",
        'rule "table: frame done"\n  reader.phase = R_DRAINED',
        'rule "table: frame done"\n  false',
    ),
    "preset-keeps-pairs": (
        "slot_messages.m",
        "      if entry[s][e].state != FREE then\n        entry_drop(s, e, FREE);",
        "      if entry[s][e].state = WRITING then\n        entry_drop(s, e, FREE);",
    ),
    "preset-keeps-last": (
        "slot_messages.m",
        "  last_valid := false;\n  undefine last;\n  for e: eye_t do\n"
        "    armed[e] := false;\n    if writer[e].phase",
        "  for e: eye_t do\n    armed[e] := false;\n    if writer[e].phase",
    ),
    "no-last-aging": (
        "slot_messages.m",
        "if last_valid & distance(NOW, last) >= LAST_AGE then",
        "if false then",
    ),
}

STATES = re.compile(r"^\s*(\d+) states, (\d+) rules fired in (\d+)s\.", re.M)


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def run(command, log, timeout=None):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None
        except OSError as error:
            out.write(f"{command[0]}: {error}\n")
            return -1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="Murphi model file")
    parser.add_argument("--build", default="build/murphi")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--plant", choices=sorted(PLANTS))
    parser.add_argument("--set", action="append", default=[],
                        metavar="NAME=VALUE")
    parser.add_argument("--name", help="name of the run, default the model")
    args = parser.parse_args()

    # Model text
    source = args.model
    name = os.path.splitext(os.path.basename(source))[0]
    try:
        text = open(source).read()
    except OSError as error:
        fail(f"{name}: {error}")
    if args.plant:
        model, old, new = PLANTS[args.plant]
        if model != os.path.basename(source):
            fail(f"{name}: plant {args.plant} belongs to {model}")
        if text.count(old) != 1:
            fail(f"{name}: plant {args.plant} matches {text.count(old)} times")
        text = text.replace(old, new)
        name = f"{name}-{args.plant}"
    for setting in args.set:
        constant, _, value = setting.partition("=")
        pattern = re.compile(rf"^(\s*{re.escape(constant)}\s*:\s*)\d+;", re.M)
        if not value.isdigit() or len(pattern.findall(text)) != 1:
            fail(f"{name}: cannot set {setting}")
        text = pattern.sub(rf"\g<1>{value};", text)
    if args.name:
        name = args.name

    os.makedirs(args.build, exist_ok=True)
    model_path = os.path.join(args.build, name + ".m")
    c_path = os.path.join(args.build, name + ".c")
    binary = os.path.join(args.build, name)
    log = os.path.join(args.build, name + ".log")
    with open(model_path, "w") as out:
        out.write(text)

    # Verifier
    if run(["rumur", "--threads", str(args.threads), "--colour", "off",
            "--output", c_path, model_path], log + ".rumur") != 0:
        fail(f"{name}: rumur failed, see {log}.rumur")
    if run(["gcc", "-std=c11", "-O2", "-mcx16", "-pthread", "-o", binary,
            c_path], log + ".gcc") != 0:
        fail(f"{name}: gcc failed, see {log}.gcc")

    # Check
    start = time.time()
    code = run([binary], log, timeout=args.timeout)
    seconds = time.time() - start
    if code is None:
        fail(f"{name}: no result within {args.timeout} s, see {log}")
    output = open(log, errors="replace").read()
    found = STATES.search(output)
    if not found:
        fail(f"{name}: no state count in {log}")
    states = int(found.group(1))
    clean = ("No error found." in output and code == 0
             and "error(s) found" not in output)
    error = re.search(r"error trace for the error:\s*\n\s*(.+)", output)
    if not error:
        error = re.search(r"(liveness property .* violated|deadlock)", output)
    summary = f"{name}: {states} states in {seconds:.0f} s"

    if args.plant:
        if clean or not error:
            fail(f"{summary}, planted bug {args.plant} not caught")
        print(f"PASS  {summary}, planted bug caught: {error.group(1).strip()}")
        return 0
    if not clean:
        reason = error.group(1).strip() if error else f"exit code {code}"
        fail(f"{summary}, {reason}, see {log}")
    print(f"PASS  {summary}, no error")
    return 0


if __name__ == "__main__":
    sys.exit(main())
