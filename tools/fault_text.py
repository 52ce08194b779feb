#!/usr/bin/env python3
# Source lines for planted faults
import re
from dataclasses import dataclass, field

SV_OPERATORS = sorted("""
<<<= >>>= === !== ==? !=? <<< >>> <<= >>= <-> ->> == != <= >= && || << >> ** -> :: +: -: ++ --
+= -= *= /= %= &= |= ^= ~& ~| ~^ ^~ ## '{ .*
""".split(), key=len, reverse=True)

SV_TOKEN = re.compile(
    r"(?P<string>\"(?:[^\"\\]|\\.)*\")"
    r"|(?P<number>(?:\d[\d_]*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|'[01xXzZ](?![\w'])|\d[\d_]*(?:\.\d+)?)"
    r"|(?P<directive>`[A-Za-z_]\w*)"
    r"|(?P<name>[A-Za-z_$][\w$]*)"
    r"|(?P<operator>" + "|".join(re.escape(o) for o in SV_OPERATORS) + r"|[^\s\w])")

LPF_TOKEN = re.compile(r"(?P<string>\"[^\"]*\")|(?P<number>\d+(?:\.\d+)?)|(?P<name>[A-Za-z_][\w]*)|(?P<operator>[=;])")

FLOW_TOKEN = re.compile(r"(?P<string>\"[^\"]*\")|(?P<name>\$\([^()]*\)|\$\{[^}]*\}|[^\s\"=;]+)|(?P<operator>[=;])")

DECLARATION_WORDS = {"input", "output", "inout", "logic", "wire", "reg", "bit", "byte", "int", "integer",
                     "shortint", "longint", "typedef", "genvar", "import", "module", "endmodule", "function",
                     "endfunction", "task", "endtask", "package", "endpackage", "interface", "modport",
                     "struct", "enum", "union", "timeunit", "timeprecision"}
ALLOWED_SYSTEM = {"$clog2", "$bits", "$signed", "$unsigned", "$countones", "$onehot", "$onehot0", "$high",
                  "$low", "$size"}
PRODUCTION_MACROS = {"SYNTHESIS"}
BLOCK_HEADERS = {"always", "always_ff", "always_comb", "always_latch", "initial", "final"}
OPENERS = {"begin", "case", "casez", "casex", "fork"}
CLOSERS = {"end", "endcase", "join", "join_any", "join_none"}


@dataclass
class Token:
    kind: str
    text: str
    start: int
    end: int


@dataclass
class Line:
    number: int
    text: str
    tokens: list
    scope: str = ""
    module: str = ""
    eligible: bool = False
    parameters_only: bool = False
    extra: dict = field(default_factory=dict)

    @property
    def anchor(self):
        return " ".join(token.text for token in self.tokens)


def tokenize(pattern, text):
    tokens = []
    for match in pattern.finditer(text):
        tokens.append(Token(match.lastgroup, match.group(), match.start(), match.end()))
    return tokens


def tokenize_sv(code):
    return tokenize(SV_TOKEN, code)


def strip_sv_comments(text):
    """Blank out comments, keeping every line and column in place."""
    result = []
    index = 0
    in_block = False
    in_string = False
    while index < len(text):
        char = text[index]
        pair = text[index:index + 2]
        if in_block:
            if pair == "*/":
                result.append("  ")
                index += 2
                in_block = False
            else:
                result.append("\n" if char == "\n" else " ")
                index += 1
        elif in_string:
            result.append(char)
            if char == "\\" and index + 1 < len(text):
                result.append(text[index + 1])
                index += 2
                continue
            if char == '"' or char == "\n":
                in_string = False
            index += 1
        elif pair == "//":
            end = text.find("\n", index)
            end = len(text) if end < 0 else end
            result.append(" " * (end - index))
            index = end
        elif pair == "/*":
            result.append("  ")
            index += 2
            in_block = True
        else:
            if char == '"':
                in_string = True
            result.append(char)
            index += 1
    return "".join(result)


def is_generated(text):
    head = "\n".join(text.splitlines()[:5]).lower()
    return "generated" in head or "do not edit" in head


def block_header(tokens):
    words = []
    for token in tokens:
        if token.text == "begin":
            break
        words.append(token.text)
    if words and words[0] in ("function", "task"):
        names = [t.text for t in tokens if t.kind == "name"]
        for index, token in enumerate(tokens):
            if token.text in ("(", ";") and index > 0:
                return f"{words[0]} {tokens[index - 1].text}"
        return f"{words[0]} {names[-1]}"
    return " ".join(words)


def scan_sv(text):
    """Split a SystemVerilog file into lines with module, scope and eligibility."""
    code_lines = strip_sv_comments(text).split("\n")
    raw_lines = text.split("\n")
    lines = []
    module = ""
    in_header = False
    header_import = False
    header_depth = 0
    nest = []
    blocks = []
    branches = []
    defined = set(PRODUCTION_MACROS)

    for number, (raw, code) in enumerate(zip(raw_lines, code_lines), 1):
        tokens = tokenize_sv(code)
        line = Line(number, raw, tokens)
        lines.append(line)
        if not tokens:
            line.module = module
            continue

        # follow conditional compilation as synthesis of the image sees it
        first = tokens[0].text
        argument = tokens[1].text if len(tokens) > 1 else ""
        if first in ("`ifdef", "`ifndef"):
            taken = (argument in defined) == (first == "`ifdef")
            branches.append([taken, taken])
            continue
        if first == "`elsif":
            if branches:
                taken = not branches[-1][1] and argument in defined
                branches[-1] = [taken, branches[-1][1] or taken]
            continue
        if first == "`else":
            if branches:
                branches[-1] = [not branches[-1][1], True]
            continue
        if first == "`endif":
            if branches:
                branches.pop()
            continue
        production = all(branch[0] for branch in branches)
        if first in ("`define", "`undef"):
            if production and argument:
                if first == "`define":
                    defined.add(argument)
                else:
                    defined.discard(argument)
            continue

        scope_set = False
        start_in_header = in_header
        for index, token in enumerate(tokens):
            word = token.text

            # a statement block ends after its last statement unless an else follows
            if blocks and blocks[-1][4]:
                if word == "else":
                    blocks[-1][4] = False
                else:
                    blocks.pop()

            if word == "module" and index == 0:
                names = [t for t in tokens[1:] if t.kind == "name"]
                module = names[0].text if names else ""
                in_header = True
                header_import = False
                header_depth = 0
                nest = []
                blocks = []
            elif word == "endmodule":
                module = ""
            elif in_header:
                if word == "import":
                    header_import = True
                elif word in ("(", "[", "{"):
                    header_depth += 1
                elif word in (")", "]", "}"):
                    header_depth -= 1
                elif word == ";" and header_depth == 0:
                    if header_import:
                        header_import = False
                    else:
                        in_header = False
            elif word in BLOCK_HEADERS:
                blocks.append([block_header(tokens[index:]), len(nest), "statement", False, False])
            elif word in ("function", "task"):
                blocks.append([block_header(tokens[index:]), len(nest), "routine", False, False])
            elif word in ("endfunction", "endtask"):
                if blocks and blocks[-1][2] == "routine":
                    blocks.pop()
            elif word in OPENERS:
                nest.append(word)
                if blocks:
                    blocks[-1][3] = True
            elif word in CLOSERS:
                if nest:
                    nest.pop()
                if blocks and blocks[-1][2] == "statement" and len(nest) == blocks[-1][1]:
                    blocks[-1][4] = True
            elif word == ";":
                if blocks and blocks[-1][2] == "statement" and len(nest) == blocks[-1][1]:
                    blocks[-1][4] = True
            if index == 0 and not scope_set:
                line.scope = blocks[-1][0] if blocks else "module"
                scope_set = True

        line.module = module
        if not module or start_in_header or first == "module" or not production:
            continue
        if first.startswith("`") or first in DECLARATION_WORDS:
            continue
        if any(t.text.startswith("$") and t.text not in ALLOWED_SYSTEM for t in tokens):
            continue
        if any(t.text in ("assert", "assume", "cover", "property", "sequence") for t in tokens):
            continue
        if first in ("localparam", "parameter"):
            line.parameters_only = True
        line.eligible = True
    return lines


def scan_lpf(text):
    lines = []
    for number, raw in enumerate(text.split("\n"), 1):
        code = raw.split("#", 1)[0]
        tokens = tokenize(LPF_TOKEN, code)
        line = Line(number, raw, tokens)
        strings = [t.text.strip('"') for t in tokens if t.kind == "string"]
        line.scope = strings[0] if strings else ""
        line.eligible = bool(tokens) and tokens[-1].text == ";"
        lines.append(line)
    return lines


def scan_make(text):
    lines = []
    raw_lines = text.split("\n")
    scope = ""
    for number, raw in enumerate(raw_lines, 1):
        code = raw.split("#", 1)[0] if not raw.startswith("\t") else raw
        tokens = tokenize(FLOW_TOKEN, code)
        line = Line(number, raw, tokens)
        continued = raw.rstrip().endswith("\\")
        continuation = number > 1 and raw_lines[number - 2].rstrip().endswith("\\")
        assignment = re.match(r"^([A-Za-z_][\w]*)\s*(:=|\?=|\+=|=)", raw)
        rule = re.match(r"^([^\t#=:][^=]*?):(?!=)", raw)
        if assignment:
            scope = assignment.group(1)
        elif rule:
            scope = rule.group(1).strip()
        line.scope = scope
        line.extra = {"continued": continued, "continuation": continuation,
                      "assignment": bool(assignment), "recipe": raw.startswith("\t")}
        line.eligible = bool(tokens) and not raw.lstrip().startswith("#")
        lines.append(line)
    return lines


def scan_tcl(text):
    lines = []
    for number, raw in enumerate(text.split("\n"), 1):
        code = raw.split("#", 1)[0] if raw.lstrip().startswith("#") else raw
        tokens = tokenize(FLOW_TOKEN, code)
        line = Line(number, raw, tokens)
        line.scope = "script"
        line.extra = {"continued": raw.rstrip().endswith("\\"), "continuation": False,
                      "assignment": False, "recipe": False}
        line.eligible = bool(tokens)
        lines.append(line)
    return lines


def kind_of(path):
    if path.endswith(".sv") or path.endswith(".v"):
        return "rtl"
    if path.endswith(".lpf"):
        return "lpf"
    if path.endswith(".mk") or path.endswith("Makefile"):
        return "make"
    if path.endswith(".tcl"):
        return "tcl"
    raise ValueError(f"no scanner for {path}")


def scan(path, text):
    return {"rtl": scan_sv, "lpf": scan_lpf, "make": scan_make, "tcl": scan_tcl}[kind_of(path)](text)
