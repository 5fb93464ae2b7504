#!/usr/bin/env python3
# ===========================================================================
# handoff_files.py : hand-off file lists against the build
# ===========================================================================
import argparse
import io
import json
import os
import re
import subprocess
import sys

import docutils.core
import docutils.nodes
import docutils.utils

BLOCKS = ("rtl-files", "model-files")
BANNER = re.compile(r"^//\s*(\S+)\s*:\s*(.+?)\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--source", action="append", default=[],
                        help="file read by name, in build order")
    parser.add_argument("--library", action="append", default=[],
                        help="folder searched for a module by its file name")
    parser.add_argument("--models", required=True, help="folder of the cell models")
    parser.add_argument("--document", required=True)
    parser.add_argument("--work", required=True, help="folder for the Verilator output")
    parser.add_argument("--write", action="store_true",
                        help="rewrite the generated tables of the document")
    args = parser.parse_args()

    try:
        files = build_files(args)
        lists = split_files(files, args.source, args.models)
        tables = {block: render_table(lists[block]) for block in BLOCKS}
        with open(args.document) as handle:
            text = handle.read()
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL: {error}")
        return 1

    if args.write:
        try:
            text = replace_blocks(text, tables, args.document)
        except ValueError as error:
            print(f"FAIL: {error}")
            return 1
        with open(args.document, "w") as handle:
            handle.write(text)
        print(f"{args.document}: {len(lists['rtl-files'])} RTL files and "
              f"{len(lists['model-files'])} models written")
        return 0

    failures = check_document(text, lists, args.document)
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        count = f"{len(failures)} disagreement" + ("s" if len(failures) > 1 else "")
        print(f"{args.document}: {count} with the build of {args.top}")
        return 1
    print(f"{args.document}: {len(lists['rtl-files'])} RTL files and {len(lists['model-files'])} "
          f"models, equal to the files that the build of {args.top} reads")
    return 0


# ---------------------------------------------------------------------------
# Files of the build
# ---------------------------------------------------------------------------

# Verilator resolves every module by file name in the library folders, as
# the lint and synthesis targets do, and lists each file it has read in the
# meta file of its JSON output.
def build_files(args):
    os.makedirs(args.work, exist_ok=True)
    meta = os.path.join(args.work, "files.meta.json")
    tree = os.path.join(args.work, "files.tree.json")
    for path in (meta, tree):
        if os.path.exists(path):
            os.remove(path)

    command = ["verilator", "--json-only", "--json-only-output", tree,
               "--json-only-meta-output", meta, "--Mdir", args.work,
               "-Wno-fatal", "--top-module", args.top]
    for folder in args.library:
        command += ["-y", folder]
    command += args.source
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("Verilator could not read the build's sources:\n"
                           + (result.stdout + result.stderr).strip())

    with open(meta) as handle:
        entries = json.load(handle)["files"].values()

    files = []
    for entry in entries:
        name = entry["filename"]
        if name.startswith("<"):
            continue
        path = os.path.normpath(os.path.relpath(entry["realpath"]))
        if not os.path.isfile(path):
            raise RuntimeError(f"Verilator read {name}, which is not a file of the checkout")
        files.append(path)
    if not files:
        raise RuntimeError("Verilator listed no source file")
    return files


def split_files(files, sources, models):
    models = os.path.normpath(models)
    named = [os.path.normpath(path) for path in sources]
    first = {path: index for index, path in enumerate(named)}
    ordered = sorted(set(files), key=lambda path: (path not in first, first.get(path, 0),
                                                   natural(path)))

    lists = {"rtl-files": [], "model-files": []}
    for path in ordered:
        block = "model-files" if os.path.dirname(path) == models else "rtl-files"
        if block == "rtl-files" and not path.startswith("rtl" + os.sep):
            raise RuntimeError(f"the subsystem reads {path}, which lies outside rtl/")
        lists[block].append((path, banner(path)))
    return lists


# Sizes in file names sort by value (sram2p_640x9 before sram2p_640x16)
def natural(path):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", path)]


def banner(path):
    with open(path) as handle:
        lines = handle.readlines()[:2]
    match = BANNER.match(lines[1]) if len(lines) == 2 else None
    if not match or match.group(1) != os.path.basename(path):
        raise RuntimeError(f"{path}: no banner line naming the file")
    return match.group(2)


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def render_table(rows):
    header = ("File", "Content")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(2)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, f"{header[0]:<{widths[0]}}  {header[1]}".rstrip(), rule]
    lines += [f"{path:<{widths[0]}}  {text}" for path, text in rows]
    lines.append(rule)
    return "\n".join(lines)


def markers(block):
    return (f".. begin {block}, generated by scripts/handoff_files.py, do not edit",
            f".. end {block}")


def find_block(text, block, document):
    begin, end = markers(block)
    start = text.find(begin + "\n")
    stop = text.find("\n" + end + "\n")
    if start < 0 or stop < 0 or stop < start:
        raise ValueError(f"{document}: no {block} block between '{begin}' and '{end}'")
    if text.find(begin + "\n", start + 1) >= 0:
        raise ValueError(f"{document}: two {block} blocks")
    return start + len(begin) + 1, stop + 1


def replace_blocks(text, tables, document):
    for block in BLOCKS:
        start, stop = find_block(text, block, document)
        text = text[:start] + "\n" + tables[block] + "\n\n" + text[stop:]
    return text


# ---------------------------------------------------------------------------
# Document check
# ---------------------------------------------------------------------------

# The settings are those of the document lint, which stops at the first
# warning.
def parse(text, source):
    settings = {"halt_level": 2, "report_level": 2, "warning_stream": io.StringIO()}
    try:
        tree = docutils.core.publish_doctree(text, source_path=source,
                                             settings_overrides=settings)
    except docutils.utils.SystemMessage as error:
        return None, [" ".join(str(error).splitlines()[:2])]
    return tree, []


def listed_files(text, block, document):
    start, stop = find_block(text, block, document)
    tree, problems = parse(text[start:stop], f"{document} ({block})")
    tables = list(tree.findall(docutils.nodes.table)) if tree is not None else []
    if problems or len(tables) != 1:
        raise ValueError(f"{document}: the {block} block does not parse as one table"
                         + "".join(f"\n  {problem}" for problem in problems))

    paths = []
    for row in tables[0].findall(docutils.nodes.row):
        if isinstance(row.parent, docutils.nodes.thead):
            continue
        paths.append(os.path.normpath(row.children[0].astext().strip()))
    return paths


def check_document(text, lists, document):
    _, problems = parse(text, document)
    failures = [f"{document} does not parse: {problem}" for problem in problems]

    for block in BLOCKS:
        try:
            listed = listed_files(text, block, document)
        except ValueError as error:
            failures.append(str(error))
            continue
        built = [path for path, _ in lists[block]]
        name = "RTL file" if block == "rtl-files" else "model"

        for path in built:
            if path not in listed:
                failures.append(f"{document}: {name} {path} is read by the build and not listed")
        for path in listed:
            if path not in built:
                failures.append(f"{document}: {name} {path} is listed and not read by the build")
        for path in sorted({path for path in listed if listed.count(path) > 1}):
            failures.append(f"{document}: {name} {path} is listed twice")
        if set(listed) == set(built) and len(listed) == len(built) and listed != built:
            failures.append(f"{document}: the {block} table lists the build's files in another order")
    return failures


if __name__ == "__main__":
    sys.exit(main())
