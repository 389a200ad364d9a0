#!/usr/bin/env python3
"""Hand-off SDC view of one mode from the constraints that the router's timer wrote once it had read the mode's files.

The timer's file holds every figure as a number and every object by name, but no comment. This script puts a
header in front of it (block, grade, period, mode, the files it came from, units) and, before each timing exception,
the comment that the constraint files give the exception or exceptions it came from, and names each driving cell by
its cell alone, without the Liberty library of the first corner that the timer wrote with it, so that the view reads
with the Liberty of any one corner. It fails when an exception of the timer's file matches none in the files, or
names an object that no matching exception of the files covers, or when a driving cell's library is not where it
is looked for."""

import argparse
import fnmatch
import re
import sys

EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")
SECTIONS = ("-from", "-to", "-through")
LIBRARY = re.compile(r"^(set_driving_cell) -library \S+ (-lib_cell )")
OBJECT = re.compile(r"\[get_(pins|ports|cells|clocks)\s+(?:-\w+\s+)*(\{[^}]*\}|[^\]\s]+)\s*\]")


class ViewError(Exception):
    pass


def commands(lines):
    """(comment lines, command text) for each command; a command spans lines that end in a backslash or leave a
    bracket open; the comment is the block of comment lines right before it, or the one before the command before
    it when it has none (a hold exception that follows its bound)"""
    result = []
    block = []
    last_block = []
    text = ""
    for line in lines:
        stripped = line.strip()
        if not text:
            if not stripped:
                block = []
                last_block = []
                continue
            if stripped.startswith("#"):
                block.append(stripped.lstrip("#").strip())
                continue
        text = f"{text} {stripped.rstrip(chr(92)).strip()}" if text else stripped.rstrip(chr(92)).strip()
        if stripped.endswith("\\") or text.count("[") > text.count("]") or text.count("{") > text.count("}"):
            continue
        comment = block or last_block
        result.append((comment, text))
        last_block = comment
        block = []
        text = ""
    if text:
        raise ViewError(f"unfinished command at the end: {text[:60]}")
    return result


def exception_shape(text):
    """kind, flags and {section: [names or patterns]} of an exception command"""
    words = text.split()
    kind = words[0]
    flags = sorted(word for word in words if word in ("-setup", "-hold", "-rise", "-fall"))
    sections = {}
    # cut the text at each section keyword, each piece holds its objects up to the next keyword
    pieces = re.split(r"\s(-from|-to|-through)\s", " " + text)
    for keyword, piece in zip(pieces[1::2], pieces[2::2]):
        names = []
        for _, arg in OBJECT.findall(piece):
            names.extend(arg.strip("{}").split())
        if not names:
            raise ViewError(f"no object after {keyword} in: {text[:100]}")
        sections.setdefault(keyword, []).extend(names)
    return kind, flags, sections


def covers(patterns, name):
    # SDC patterns know * and ? only, so brackets in names are taken as written
    for pattern in patterns:
        escaped = pattern.replace("[", "[[]")
        if fnmatch.fnmatchcase(name, escaped):
            return True
    return False


def sources(paths):
    found = []
    for path in paths:
        with open(path) as handle:
            for comment, text in commands(handle.read().splitlines()):
                if text.split()[0] in EXCEPTIONS:
                    kind, flags, sections = exception_shape(text)
                    if not comment:
                        raise ViewError(f"{path}: exception without a comment: {text[:100]}")
                    found.append((path, comment, kind, flags, sections))
    return found


def reasons(text, known):
    kind, flags, sections = exception_shape(text)
    matching = []
    for path, comment, other_kind, other_flags, patterns in known:
        if other_kind != kind or other_flags != flags or set(patterns) != set(sections):
            continue
        if all(any(covers(patterns[key], name) for name in names) for key, names in sections.items()):
            matching.append((path, comment, patterns))
    if not matching:
        raise ViewError(f"no exception of the constraint files matches: {text[:120]}")
    for key, names in sections.items():
        for name in names:
            if not any(covers(patterns[key], name) for _, _, patterns in matching):
                raise ViewError(f"{key} {name} is covered by no matching exception of the constraint files")
    lines = []
    for path, comment, _ in matching:
        entry = [f"# {path}: {comment[0]}"] + [f"#   {line}" for line in comment[1:]]
        if entry[0] not in lines:
            lines.extend(entry)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, help="the constraints as the timer wrote them")
    parser.add_argument("--files", required=True, help="the list of constraint files that the timer read")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--title", required=True, help="block and grade, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.files) as handle:
            files = [line.strip() for line in handle if line.strip()]
        if not files:
            raise ViewError(f"{args.files}: no constraint files listed")
        known = sources(files)
        with open(args.raw) as handle:
            raw = handle.read().splitlines()
        starts = [index for index, line in enumerate(raw) if line.startswith("current_design ")]
        if len(starts) != 1:
            raise ViewError(f"{args.raw}: {len(starts)} current_design lines, not one")
        body = raw[starts[0]:]
        periods = [re.match(r"create_clock -name clk -period ([0-9.]+) ", line) for line in body]
        periods = [match.group(1) for match in periods if match]
        if len(periods) != 1:
            raise ViewError(f"{args.raw}: {len(periods)} periods of clk, not one")
        period = f"{float(periods[0]):g}"
        out = [
            f"# SDC view of {args.title}, {args.mode} mode: clk period {period} ps",
            "# generated by 'make lp-views' (flow/sdc_view.tcl, scripts/sdc_view.py) from the delivered database and its",
            "# parasitics; the router's timer read these constraint files in turn and wrote every figure as a number and",
            "# every object by its name in the delivered netlist; port budgets refer to the register clock pin whose",
            "# latency lies nearest the mean at SS, TT and FF; driving cells are named without a corner's library; each",
            "# exception carries the comment of its source; do not edit",
        ] + [f"#   {path}" for path in files] + ["", "set_units -time ps -capacitance fF"]
        exceptions = 0
        drivers = 0
        pending = []
        for line in body:
            if line.startswith("set_driving_cell"):
                line, count = LIBRARY.subn(r"\1 \2", line)
                if count != 1 or " -library " in line:
                    raise ViewError(f"{args.raw}: driving cell without the library expected: {line[:100]}")
                drivers += 1
            if pending or line.split()[:1] and line.split()[0] in EXCEPTIONS:
                pending.append(line)
                if line.rstrip().endswith("\\"):
                    continue
                text = " ".join(part.rstrip("\\").strip() for part in pending)
                out.extend(reasons(text, known))
                out.extend(pending)
                pending = []
                exceptions += 1
                continue
            out.append(line)
        if pending:
            raise ViewError(f"{args.raw}: unfinished exception at the end")
        if exceptions == 0:
            raise ViewError(f"{args.raw}: no timing exception found")
        if drivers == 0:
            raise ViewError(f"{args.raw}: no driving cell found")
    except (ViewError, OSError) as error:
        print(f"sdc view: FAIL, {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"sdc view: {args.out}, {exceptions} exceptions, each with its reason, from {len(files)} files; "
          f"{drivers} driving cells without a library")
    return 0


if __name__ == "__main__":
    sys.exit(main())
