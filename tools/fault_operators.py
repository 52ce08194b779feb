#!/usr/bin/env python3
# Fault operators
import re

INVERT = {"==": "!=", "!=": "==", "===": "!==", "!==": "===", "<": ">=", ">=": "<", ">": "<=", "<=": ">"}
BOUND = {"<": "<=", "<=": "<", ">": ">=", ">=": ">"}
AND_OR = {"&&": "||", "||": "&&", "&": "|", "|": "&"}
ASSIGNMENTS = {"=", "<=", "+=", "-=", "*=", "/=", "%=", "&=", "|=", "^=", "<<=", ">>=", "<<<=", ">>>="}
OPEN = {"(": ")", "[": "]", "{": "}", "'{": "}"}
CLOSE = {")", "]", "}"}
IO_TYPES = ["LVCMOS18", "LVCMOS25", "LVCMOS33"]
SYNTH_OPTIONS = ["-nobram", "-nodsp", "-nolutram", "-noccu2", "-nowidelut", "-no-rw-check"]
FLOW_TOOLS = ("yosys", "nextpnr-ecp5", "ecppack", "verilator", "check_manifest.py", "synth_report.py",
              "pnr_report.py", "check_docs.py")
TCL_FRAMEWORK = {"set", "yosys", "source", "proc", "}", "if", "foreach", "puts"}
TOOL_OPTIONS = {"--speed": {"7": "6", "6": "8", "8": "7"}, "--package": {"CABGA554": "CABGA381"},
                "--85k": "--45k", "--placer": {"static": "heap", "heap": "static"}, "-check": None}


def depths(tokens):
    """Bracket depth of every token, counted from the start of the line."""
    result = []
    depth = 0
    bracket = 0
    brackets = []
    for token in tokens:
        if token.text in CLOSE:
            depth -= 1
            if token.text == "]":
                bracket -= 1
        result.append(depth)
        brackets.append(bracket)
        if token.text in OPEN:
            depth += 1
            if token.text == "[":
                bracket += 1
    return result, brackets


def assignment_index(tokens):
    """Index of the line's own assignment operator, the first one outside brackets."""
    level, _ = depths(tokens)
    for index, token in enumerate(tokens):
        if level[index] == 0 and token.text in ASSIGNMENTS:
            return index
    return None


def matching(tokens, index, step):
    """Index of the bracket that matches tokens[index], or None."""
    depth = 0
    position = index
    while 0 <= position < len(tokens):
        text = tokens[position].text
        if (step > 0 and text in OPEN) or (step < 0 and text in CLOSE):
            depth += 1
        elif (step > 0 and text in CLOSE) or (step < 0 and text in OPEN):
            depth -= 1
            if depth == 0:
                return position
        position += step
    return None


def operand_before(tokens, index):
    position = index - 1
    while position >= 0:
        text = tokens[position].text
        if text in (")", "]", "}"):
            opener = matching(tokens, position, -1)
            if opener is None:
                return None
            position = opener
            if text == ")" and position > 0 and tokens[position - 1].kind == "name":
                position -= 1
            elif text == "]":
                position -= 1
                continue
        elif tokens[position].kind not in ("name", "number"):
            return None
        if position > 1 and tokens[position - 1].text in (".", "::") and tokens[position - 2].kind == "name":
            position -= 2
            continue
        return position
    return None


def operand_after(tokens, index):
    position = index + 1
    if position >= len(tokens):
        return None
    token = tokens[position]
    if token.text in ("(", "{"):
        position = matching(tokens, position, 1)
    elif token.kind in ("name", "number"):
        while position + 2 < len(tokens) and tokens[position + 1].text in (".", "::") \
                and tokens[position + 2].kind == "name":
            position += 2
    else:
        return None
    while position is not None and position + 1 < len(tokens) and tokens[position + 1].text in ("[", "("):
        position = matching(tokens, position + 1, 1)
    return position


def replace(line, first, last, text):
    tokens = line.tokens
    return line.text[:tokens[first].start] + text + line.text[tokens[last].end:]


def span(line, first, last):
    return line.text[line.tokens[first].start:line.tokens[last].end]


def condition_span(tokens, index):
    """Bracket indices of the condition of an 'if' at tokens[index], if it closes on the line."""
    if index + 1 < len(tokens) and tokens[index + 1].text == "(":
        close = matching(tokens, index + 1, 1)
        if close is not None:
            return index + 1, close
    return None


def terms(tokens, first, last):
    """Top-level terms joined by && or || between first and last (exclusive)."""
    level, _ = depths(tokens)
    base = level[first + 1] if first + 1 < last else 0
    groups = [[first + 1]]
    for index in range(first + 1, last):
        if level[index] == base and tokens[index].text in ("&&", "||"):
            groups[-1].append(index - 1)
            groups.append([index + 1])
    groups[-1].append(last - 1)
    return [group for group in groups if group[0] <= group[1]]


def statement_rhs(tokens):
    index = assignment_index(tokens)
    if index is None or tokens[-1].text != ";" or index + 1 > len(tokens) - 2:
        return None
    level, _ = depths(tokens)
    if any(level[i] < 0 for i in range(index, len(tokens))):
        return None
    return index, len(tokens) - 1


# RTL operators

def comparisons(line):
    own = assignment_index(line.tokens)
    return [i for i, t in enumerate(line.tokens) if t.text in INVERT and i != own and t.kind == "operator"]


def relational_sites(line):
    return [(i, None) for i in comparisons(line)]


def relational_apply(line, site, detail):
    return replace(line, site, site, INVERT[line.tokens[site].text])


def bound_sites(line):
    return [(i, None) for i in comparisons(line) if line.tokens[i].text in BOUND]


def bound_apply(line, site, detail):
    return replace(line, site, site, BOUND[line.tokens[site].text])


def bump_number(text):
    match = re.fullmatch(r"(\d+)?'([sS]?)([bBoOdDhH])\s*([0-9a-fA-F_]+)", text)
    if match:
        width, signed, base, digits = match.groups()
        radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
        value = int(digits.replace("_", ""), radix)
        limit = 1 << int(width) if width else None
        value = value + 1 if limit is None or value + 1 < limit else value - 1
        formatted = {2: format(value, "b"), 8: format(value, "o"), 10: str(value), 16: format(value, "X")}[radix]
        if base.islower() and radix == 16:
            formatted = formatted.lower()
        return f"{width or ''}'{signed}{base}{formatted}"
    if text in ("'0", "'1"):
        return "'1" if text == "'0" else "'0"
    if re.fullmatch(r"\d[\d_]*", text):
        return str(int(text.replace("_", "")) + 1)
    return None


def constant_sites(line):
    sites = []
    value_start = 0
    if line.parameters_only:
        value_start = next((i for i, t in enumerate(line.tokens) if t.text == "="), len(line.tokens))
    for index, token in enumerate(line.tokens):
        if index < value_start or token.kind != "number" or bump_number(token.text) is None:
            continue
        if index > 0 and line.tokens[index - 1].text == "#":
            continue
        sites.append((index, None))
    return sites


def constant_apply(line, site, detail):
    return replace(line, site, site, bump_number(line.tokens[site].text))


def subtraction_sites(line):
    tokens = line.tokens
    _, bracket = depths(tokens)
    sites = []
    for index, token in enumerate(tokens):
        if token.text != "-" or bracket[index] > 0:
            continue
        left = operand_before(tokens, index)
        right = operand_after(tokens, index)
        if left is None or right is None:
            continue
        if span(line, left, index - 1) == span(line, index + 1, right):
            continue
        sites.append((index, None))
    return sites


def subtraction_apply(line, site, detail):
    left = operand_before(line.tokens, site)
    right = operand_after(line.tokens, site)
    if left is None or right is None:
        return None
    first = span(line, left, site - 1)
    second = span(line, site + 1, right)
    return replace(line, left, right, f"{second} - {first}")


def and_or_sites(line):
    return [(i, None) for i, t in enumerate(line.tokens) if t.text in AND_OR and t.kind == "operator"]


def and_or_apply(line, site, detail):
    return replace(line, site, site, AND_OR[line.tokens[site].text])


def condition_groups(line):
    """Term lists of every 'if' condition and of the statement's right-hand side."""
    tokens = line.tokens
    result = []
    for index, token in enumerate(tokens):
        if token.text == "if":
            bounds = condition_span(tokens, index)
            if bounds:
                result.append(terms(tokens, *bounds))
    rhs = statement_rhs(tokens)
    if rhs:
        result.append(terms(tokens, *rhs))
    return [group for group in result if len(group) >= 2]


def drop_term_sites(line):
    return [(first, None) for group in condition_groups(line) for first, _ in group]


def drop_term_apply(line, site, detail):
    for group in condition_groups(line):
        for position, (first, last) in enumerate(group):
            if first != site:
                continue
            if position == 0:
                return line.text[:line.tokens[first].start] + line.text[line.tokens[group[1][0]].start:]
            previous_last = group[position - 1][1]
            return line.text[:line.tokens[previous_last].end] + line.text[line.tokens[last].end:]
    return None


def stick_sites(line):
    tokens = line.tokens
    sites = []
    for index, token in enumerate(tokens):
        if token.text == "if" and condition_span(tokens, index):
            sites.append((index, None))
    rhs = statement_rhs(tokens)
    if rhs:
        first, last = rhs
        if span(line, first + 1, last - 1) not in ("'0", "1'b0", "0"):
            sites.append((first, None))
    return sites


def stick_apply(line, site, detail):
    tokens = line.tokens
    if tokens[site].text == "if":
        bounds = condition_span(tokens, site)
        if not bounds:
            return None
        return replace(line, bounds[0], bounds[1], "(1'b0)")
    rhs = statement_rhs(tokens)
    if not rhs or rhs[0] != site:
        return None
    return replace(line, site + 1, rhs[1] - 1, "'0")


# Constraint operators

def lpf_value(line, keyword):
    tokens = line.tokens
    for index, token in enumerate(tokens):
        if token.text == keyword and index + 1 < len(tokens):
            following = tokens[index + 1]
            if following.text == "=" and index + 2 < len(tokens):
                return index + 2
            return index + 1
    return None


def site_sites(line, context=None):
    if not line.tokens or line.tokens[0].text != "LOCATE":
        return []
    index = lpf_value(line, "SITE")
    if index is None:
        return []
    current = line.tokens[index].text.strip('"')
    choices = context.spare_sites(current) if context else []
    return [(index, choices)]


def site_apply(line, site, detail):
    return replace(line, site, site, f'"{detail}"')


def io_type_sites(line, context=None):
    index = lpf_value(line, "IO_TYPE")
    if index is None:
        return []
    current = line.tokens[index].text
    return [(index, [t for t in IO_TYPES if t != current])]


def detail_apply(line, site, detail):
    return replace(line, site, site, detail)


def frequency_sites(line, context=None):
    if not line.tokens or line.tokens[0].text != "FREQUENCY":
        return []
    for index, token in enumerate(line.tokens):
        if token.kind == "number":
            value = float(token.text)
            lowered = f"{value * 0.9:.4f}".rstrip("0").rstrip(".")
            return [(index, [lowered])]
    return []


def drop_line_sites(line, context=None):
    extra = line.extra
    if extra.get("continued") or extra.get("continuation"):
        return []
    if context and context.kind == "lpf":
        return [(0, None)]
    words = [t.text for t in line.tokens]
    if context and context.kind == "tcl":
        return [] if words[0] in TCL_FRAMEWORK else [(0, None)]
    if extra.get("recipe"):
        command = " ".join(words)
        return [(0, None)] if any(tool in command for tool in FLOW_TOOLS) else []
    return []


def drop_line_apply(line, site, detail):
    return ""


# Flow setting operators

def option_sites(line, context=None):
    sites = []
    tokens = line.tokens
    for index, token in enumerate(tokens):
        change = TOOL_OPTIONS.get(token.text, "absent")
        if change == "absent":
            continue
        if isinstance(change, dict):
            if index + 1 < len(tokens) and tokens[index + 1].text in change:
                sites.append((index, [change[tokens[index + 1].text]]))
        else:
            sites.append((index, [change or ""]))
    if tokens and tokens[0].text == "synth_ecp5":
        present = {t.text for t in tokens}
        sites.append((0, [option for option in SYNTH_OPTIONS if option not in present]))
    return sites


def option_apply(line, site, detail):
    tokens = line.tokens
    token = tokens[site].text
    if token == "synth_ecp5":
        return replace(line, site, site, f"synth_ecp5 {detail}")
    change = TOOL_OPTIONS.get(token, "absent")
    if isinstance(change, dict):
        return replace(line, site + 1, site + 1, detail)
    if detail == "":
        text = line.text[:tokens[site].start].rstrip(" ") + line.text[tokens[site].end:]
        return text
    return replace(line, site, site, detail)


def setting_sites(line, context=None):
    if not line.extra.get("assignment"):
        return []
    tokens = line.tokens
    for index, token in enumerate(tokens):
        if token.text == "=" and index + 2 == len(tokens) and re.fullmatch(r"\d+", tokens[index + 1].text):
            return [(index + 1, [str(int(tokens[index + 1].text) + 1)])]
    return []


class Operator:
    def __init__(self, name, kinds, text, sites, apply):
        self.name = name
        self.kinds = kinds
        self.text = text
        self.sites_function = sites
        self.apply_function = apply

    def sites(self, line, context):
        if context.kind == "rtl":
            if line.parameters_only and self.name != "constant-off-by-one":
                return []
            return self.sites_function(line)
        return self.sites_function(line, context)

    def apply(self, line, site, detail):
        return self.apply_function(line, site, detail)


OPERATORS = [
    Operator("invert-comparison", {"rtl"}, "== and != swap, < becomes >=, > becomes <=",
             relational_sites, relational_apply),
    Operator("bound-off-by-one", {"rtl"}, "< and <= swap, > and >= swap", bound_sites, bound_apply),
    Operator("constant-off-by-one", {"rtl"}, "a literal gains one (or loses one at the top of its width)",
             constant_sites, constant_apply),
    Operator("swap-subtraction", {"rtl"}, "a - b becomes b - a", subtraction_sites, subtraction_apply),
    Operator("and-or", {"rtl"}, "& and | swap, && and || swap", and_or_sites, and_or_apply),
    Operator("drop-term", {"rtl"}, "one && or || term of a condition or assignment is removed",
             drop_term_sites, drop_term_apply),
    Operator("stick-at-zero", {"rtl"}, "an if condition becomes 1'b0, or an assigned value becomes '0",
             stick_sites, stick_apply),
    Operator("move-pin", {"lpf"}, "a LOCATE site moves to a free pin of the same bank", site_sites, site_apply),
    Operator("change-io-type", {"lpf"}, "an IO_TYPE becomes another LVCMOS standard", io_type_sites, detail_apply),
    Operator("lower-frequency", {"lpf"}, "a FREQUENCY value drops by 10%", frequency_sites, detail_apply),
    Operator("drop-line", {"lpf", "make", "tcl"}, "a constraint or flow command line is removed",
             drop_line_sites, drop_line_apply),
    Operator("change-option", {"make", "tcl"},
             "a tool option changes (--speed, --package, --85k, --placer, -check) or synth_ecp5 gains one",
             option_sites, option_apply),
    Operator("setting-off-by-one", {"make"}, "a numeric make setting gains one", setting_sites, detail_apply),
]

BY_NAME = {operator.name: operator for operator in OPERATORS}
