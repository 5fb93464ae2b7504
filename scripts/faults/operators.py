# ===========================================================================
# operators.py : fixed list of fault operators for planted faults
# ===========================================================================
import re

# Each operator maps one source line to its faulty form, or None where it
# does not apply. Nonblocking assignments are masked so that '<=' as an
# assignment is never taken for a comparison.


def _swap_first(line, old, new):
    index = line.find(old)
    if index < 0:
        return None
    return line[:index] + new + line[index + len(old):]


def _expression_part(line):
    match = re.match(r"^(\s*[\w\[\]\.:\s]*?<=)(.*)$", line)
    if match and "(" not in match.group(1):
        return match.group(1), match.group(2)
    return "", line


def eq_to_ne(line):
    head, tail = _expression_part(line)
    if "==" not in tail or "===" in tail:
        return None
    return head + _swap_first(tail, "==", "!=")


def ne_to_eq(line):
    head, tail = _expression_part(line)
    if "!=" not in tail or "!==" in tail:
        return None
    return head + _swap_first(tail, "!=", "==")


def and_to_or(line):
    head, tail = _expression_part(line)
    if "&&" not in tail:
        return None
    return head + _swap_first(tail, "&&", "||")


def plus_to_minus(line):
    head, tail = _expression_part(line)
    if " + " not in tail:
        return None
    return head + _swap_first(tail, " + ", " - ")


def invert_if(line):
    match = re.match(r"^(\s*(?:end\s+else\s+|else\s+)?if\s*)\((.*)\)(\s*(?:begin)?\s*(?://.*)?)$", line)
    if not match:
        return None
    return f"{match.group(1)}(!({match.group(2)})){match.group(3)}"


def literal_plus_one(line):
    stripped = line.lstrip()
    head, tail = _expression_part(line)
    if not head and not stripped.startswith(("assign", "if", "else if", "end else if")):
        return None
    match = re.search(r"(?<![\w'.\[:])(\d+)(?![\w'.\]:])", tail)
    if not match:
        return None
    value = int(match.group(1)) + 1
    return head + tail[:match.start(1)] + str(value) + tail[match.end(1):]


def frequency_tenth(line):
    match = re.match(r"^(\s*FREQUENCY\s+(?:PORT|NET)\s+\"?[\w\[\]\.]+\"?\s+)([\d.]+)(\s*MHz.*)$", line)
    if not match:
        return None
    return f"{match.group(1)}{float(match.group(2)) / 10:g}{match.group(3)}"


def iotype_change(line):
    match = re.search(r"IO_TYPE=(LVCMOS\d+)", line)
    if not match:
        return None
    other = "LVCMOS33" if match.group(1) != "LVCMOS33" else "LVCMOS25"
    return line.replace(match.group(0), f"IO_TYPE={other}", 1)


def drop_step(line):
    stripped = line.strip()
    if not stripped or stripped.startswith(("#", "//")):
        return None
    return re.sub(r"^(\s*)", r"\1# ", line, count=1)


RTL = {
    "eq_to_ne": eq_to_ne,
    "ne_to_eq": ne_to_eq,
    "and_to_or": and_to_or,
    "plus_to_minus": plus_to_minus,
    "invert_if": invert_if,
    "literal_plus_one": literal_plus_one,
}

CONSTRAINTS = {
    "frequency_tenth": frequency_tenth,
    "iotype_change": iotype_change,
}

FLOW = {
    "drop_step": drop_step,
}


def for_file(path):
    if path.endswith(".lpf"):
        return CONSTRAINTS
    if path.endswith((".ys", ".tcl")):
        return FLOW
    return RTL
