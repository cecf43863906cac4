import json
import os
import re

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"

IDENTIFIER = r"[A-Za-z_][A-Za-z0-9_$]*"
SIZED = r"(?:\d+\s*)?'[sS]?[dDhHbBoO]\s*[0-9a-fA-F_]+"
PLAIN = r"\d[\d_]*"
KEYWORDS = {
    "if", "else", "begin", "end", "case", "endcase", "assign", "always", "always_ff",
    "always_comb", "always_latch", "posedge", "negedge", "or", "and", "not", "logic",
    "wire", "reg", "int", "integer", "localparam", "parameter", "module", "endmodule",
    "input", "output", "inout", "signed", "unsigned", "for", "genvar", "generate",
    "return", "function", "endfunction", "default", "unique", "priority", "typedef",
    "struct", "packed", "enum", "import", "package", "endpackage", "initial", "while",
}


# line kinds

def file_kind(path):
    if path.endswith((".sv", ".v", ".svh", ".vh")):
        return "rtl"
    if path.endswith(".lpf"):
        return "constraints"
    return "flow"


def code_part(line, kind):
    token = "//" if kind == "rtl" else "#"
    in_string = False
    for index, char in enumerate(line):
        if char == '"':
            in_string = not in_string
        elif not in_string and line.startswith(token, index):
            return index
    return len(line)


def masked(line, end):
    out = []
    in_string = False
    for char in line[:end]:
        if char == '"':
            in_string = not in_string
            out.append(char)
        elif in_string:
            out.append(" ")
        else:
            out.append(char)
    return "".join(out)


def _matching(text, start, open_char, close_char):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == open_char:
            depth += 1
        elif text[index] == close_char:
            depth -= 1
            if depth == 0:
                return index
    return -1


def _depths(text):
    depth = 0
    out = []
    for char in text:
        if char in ")]}":
            depth -= 1
        out.append(depth)
        if char in "([{":
            depth += 1
    return out


def _assignments(text):
    # (start of the target, end of the operator) of each statement's assignment
    depths = _depths(text)
    found = []
    segment_start = 0
    for stop in [i for i, c in enumerate(text) if c == ";" and depths[i] == 0] + [len(text)]:
        segment = text[segment_start:stop]
        for match in re.finditer(r"<=|(?<![=!<>])=(?!=)", segment):
            if depths[segment_start + match.start()] != 0:
                continue
            before = segment[:match.start()].rstrip()
            target = re.search(rf"(?:{IDENTIFIER}(?:\.{IDENTIFIER})*(?:\s*\[[^\]]*\])*|\{{[^}}]*\}})$", before)
            if target is None:
                continue
            head = before[:target.start()].strip()
            if match.group() == "<=" and head and not re.search(r"(^|[;:)])$|\b(begin|else|assign)$", head):
                continue
            found.append((segment_start + target.start(), segment_start + match.end()))
            break
        segment_start = stop + 1
    return found


def _in_target(position, assignments):
    return any(start <= position < end for start, end in assignments)


# rtl operators

def invert_condition(line, context):
    end = code_part(line, "rtl")
    text = masked(line, end)
    sites = []
    for match in re.finditer(r"\b(if|while)\s*\(", text):
        open_index = match.end() - 1
        close_index = _matching(text, open_index, "(", ")")
        if close_index < 0:
            continue
        condition = line[open_index + 1:close_index]
        sites.append((open_index + 1, close_index, f"!({condition})"))
    depths = _depths(text)
    assignment_ends = [end for _, end in _assignments(text)]
    for match in re.finditer(r"\?", text):
        position = match.start()
        depth = depths[position]
        start = position
        while start > 0 and start not in assignment_ends:
            char = text[start - 1]
            if depths[start - 1] < depth or (depths[start - 1] == depth and char in ",;:?"):
                break
            start -= 1
        while start < position and text[start] == " ":
            start += 1
        stop = position
        while stop > start and text[stop - 1] == " ":
            stop -= 1
        condition = line[start:stop]
        if not condition.strip() or re.match(r"(if|case|assign)\b", condition):
            continue
        sites.append((start, stop, f"!({condition})"))
    return sites


def _literal_sites(line, kind):
    end = code_part(line, kind)
    text = masked(line, end)
    if kind == "rtl" and re.match(r"\s*`", text):
        return []
    sites = []
    for match in re.finditer(rf"(?<![\w$'.])({SIZED}|{PLAIN})(?![\w.'])", text):
        literal = match.group()
        if kind == "flow" and re.search(r"[<>&]", text[max(match.start() - 1, 0):match.end() + 1]):
            continue
        # the zero end of a range such as [7:0] is left alone, its upper end carries the width
        if literal == "0" and re.search(r":\s*$", text[:match.start()]) and re.match(r"\s*\]", text[match.end():]):
            continue
        try:
            replacement = _plus_one(literal)
        except ValueError:
            continue
        if replacement is not None:
            sites.append((match.start(), match.end(), replacement))
    return sites


def _plus_one(literal):
    sized = re.fullmatch(r"(\d*)\s*'([sS]?)([dDhHbBoO])\s*([0-9a-fA-F_]+)", literal)
    if sized is None:
        value = int(literal.replace("_", ""))
        return str(value + 1)
    width, signed, base, digits = sized.groups()
    radix = {"d": 10, "h": 16, "b": 2, "o": 8}[base.lower()]
    value = int(digits.replace("_", ""), radix)
    new = value + 1
    if width and new >= (1 << int(width)):
        new = value - 1
    if new < 0:
        return None
    formatted = {10: "{:d}", 16: "{:x}", 2: "{:b}", 8: "{:o}"}[radix].format(new)
    if radix == 16 and digits.upper() == digits and any(c.isalpha() for c in digits):
        formatted = formatted.upper()
    if radix == 2 and len(digits) > len(formatted):
        formatted = formatted.zfill(len(digits))
    return f"{width}'{signed}{base}{formatted}"


def off_by_one(line, context):
    return _literal_sites(line, context.get("kind", "rtl"))


OPERAND = rf"(?:{SIZED}|{PLAIN}|{IDENTIFIER}(?:\.{IDENTIFIER})*(?:\[[^\[\]]*\])*)"
SWAPPABLE = [r">>>", r"<<<", r">>", r"<<", r"<=", r">=", r"(?<![-<>=!])<(?![<=])", r"(?<![-<>=])>(?![>=])",
             r"(?<![-+*/%&|^~!=<>])-(?![-=:>])"]
TIGHTER = ("*", "/", "%", "**")


DECLARATION = re.compile(r"\s*(input|output|inout|logic|wire|reg|bit|typedef|localparam|parameter|function)\b")


def _in_declaration_range(text, position):
    if not DECLARATION.match(text):
        return False
    return _depths(text)[position] > 0 and text.rfind("[", 0, position) > text.rfind("]", 0, position)


def _binary_sites(line, operators, replace):
    end = code_part(line, "rtl")
    text = masked(line, end)
    assignments = _assignments(text)
    sites = []
    pattern = rf"({OPERAND})\s*({'|'.join(operators)})\s*({OPERAND})"
    position = 0
    while True:
        match = re.compile(pattern).search(text, position)
        if match is None:
            break
        position = match.start(2)
        operator = match.group(2)
        left_start, right_end = match.start(1), match.end(3)
        if _in_target(match.start(2), assignments) or _in_declaration_range(text, match.start(2)):
            continue
        left = match.group(1)
        if left in KEYWORDS or match.group(3) in KEYWORDS:
            continue
        before = text[:left_start].rstrip()
        after = text[right_end:].lstrip()
        if before.endswith(TIGHTER) or after.startswith(TIGHTER) or before.endswith(("'", "`", ".")):
            continue
        site = replace(match, line)
        if site is not None:
            sites.append(site)
    return sites


def swap_operands(line, context):
    def swap(match, original):
        left = original[match.start(1):match.end(1)]
        right = original[match.start(3):match.end(3)]
        if left == right:
            return None
        middle = original[match.end(1):match.start(3)]
        return (match.start(1), match.end(3), f"{right}{middle}{left}")

    sites = _binary_sites(line, SWAPPABLE, swap)
    end = code_part(line, "rtl")
    text = masked(line, end)
    for match in re.finditer(r"(?<!')\{", text):
        close = _matching(text, match.start(), "{", "}")
        if close < 0:
            continue
        inner = text[match.start() + 1:close]
        if "{" in inner:
            continue
        parts = _split_top(inner)
        if len(parts) != 2:
            continue
        first, second = (p.strip() for p in parts)
        if not first or not second or first == second:
            continue
        sites.append((match.start() + 1, close, f"{line[match.start() + 1:close].split(',', 1)[1].strip()}, "
                      f"{line[match.start() + 1:close].split(',', 1)[0].strip()}"))
    return sites


def _split_top(text):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "([":
            depth += 1
        elif char in ")]":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return parts


CHANGES = {"+": "-", "-": "+", "&&": "||", "||": "&&", "&": "|", "|": "&", "==": "!=", "!=": "==",
           "<": "<=", "<=": "<", ">": ">=", ">=": ">", "^": "&"}
CHANGEABLE = [r"&&", r"\|\|", r"==", r"!=", r"<=", r">=", r"(?<![-<>=!])<(?![<=])", r"(?<![-<>=])>(?![>=])",
              r"(?<![&|~^])&(?![&])", r"(?<![&|~^])\|(?![|])", r"(?<![~])\^(?![~])",
              r"(?<![-+*/%&|^~!=<>+])\+(?![+=:])", r"(?<![-+*/%&|^~!=<>])-(?![-=:>])"]


def changed_operator(line, context):
    end = code_part(line, "rtl")
    text = masked(line, end)
    assignments = _assignments(text)
    sites = []
    for match in re.finditer("|".join(CHANGEABLE), text):
        operator = match.group()
        if _in_target(match.start(), assignments) or _in_declaration_range(text, match.start()):
            continue
        before = text[:match.start()].rstrip()
        after = text[match.end():].lstrip()
        if not before or not after or not re.search(r"[\w)\]}'$]$", before) or not re.match(r"[\w(\[{'~!$`]", after):
            continue
        if re.search(r"\b(posedge|negedge|or|else|begin|return)$", before) or before.endswith("'"):
            continue
        sites.append((match.start(), match.end(), CHANGES[operator]))
    return sites


CONSTANT = rf"(?:'[01xzXZ]|{SIZED}|{PLAIN})"


def _register_sources(context):
    # registers whose every non-constant assignment is "name <= source;" with one and the
    # same simple source; constant assignments are taken as reset values
    sources, excluded = {}, set()
    for other in context.get("lines", []):
        end = code_part(other, "rtl")
        text = masked(other, end)
        depths = _depths(text)
        for target_start, operator_end in _assignments(text):
            if text[operator_end - 2:operator_end] != "<=":
                continue
            target = text[target_start:operator_end - 2].strip()
            if not re.fullmatch(IDENTIFIER, target):
                excluded.add(re.match(r"\{?\s*(\w*)", target).group(1))
                continue
            stop = next((i for i in range(operator_end, len(text)) if text[i] == ";" and depths[i] == 0), None)
            source = other[operator_end:stop].strip() if stop is not None else None
            if source is None or not re.fullmatch(rf"[~!]?\s*{OPERAND}|{CONSTANT}", source):
                excluded.add(target)
            elif not re.fullmatch(CONSTANT, source):
                sources.setdefault(target, set()).add(source)
    return {name: next(iter(found)) for name, found in sources.items()
            if len(found) == 1 and name not in excluded and name not in KEYWORDS}


def dropped_register(line, context):
    # a reader of a register assigned "name <= source;" takes (source), so one stage is bypassed
    sources = _register_sources(context)
    if not sources:
        return []
    end = code_part(line, "rtl")
    text = masked(line, end)
    assignments = _assignments(text)
    if not assignments and not re.search(r"\b(if|case|assign)\b|\?", text):
        return []
    sites = []
    for match in re.finditer(rf"(?<![\w$.'`])({IDENTIFIER})(?![\w$])", text):
        name = match.group(1)
        if name not in sources or _in_target(match.start(), assignments):
            continue
        following = text[match.end():]
        if re.match(r"\s*[(.]", following):
            continue
        source = sources[name]
        if re.search(rf"(?<![\w$]){re.escape(name)}(?![\w$])", source):
            continue
        if re.match(r"\s*\[", following):
            # a select needs a plain name in front of it
            if re.fullmatch(IDENTIFIER, source):
                sites.append((match.start(), match.end(), source))
            continue
        sites.append((match.start(), match.end(), f"({source})"))
    return sites


PLL_PARAMETER = r"\b(CLKI_DIV|CLKFB_DIV|CLKOP_DIV|CLKOS_DIV|CLKOS2_DIV|CLKOS3_DIV)\b"


def changed_pll_divider(line, context):
    kind = context.get("kind", "rtl")
    end = code_part(line, kind)
    text = masked(line, end)
    sites = []
    for match in re.finditer(PLL_PARAMETER + r"""\s*(?:\(|=|\s)\s*"?(\d+)""", text):
        value = int(match.group(2))
        sites.append((match.start(2), match.end(2), str(value + 1)))
    return sites


# constraint operators

def _lpf_code(line):
    end = code_part(line, "constraints")
    return line[:end]


def _iodb():
    with open(IODB) as handle:
        database = json.load(handle)
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for name, site in database["packages"][PACKAGE].items():
        info = metadata.get((site["row"], site["col"], site["pio"]))
        if info is not None:
            pins[name] = (info["bank"], site["pio"])
    return pins


_PINS = None


def changed_locate(line, context):
    # a free bonded pin of the same bank and pair side, so the change stays legal
    global _PINS
    code = _lpf_code(line)
    match = re.search(r'\bLOCATE\s+COMP\s+"[^"]+"\s+SITE\s+"([^"]+)"', code)
    if match is None:
        return []
    if _PINS is None:
        if not os.path.exists(IODB):
            raise RuntimeError(f"Trellis I/O database missing: {IODB}")
        _PINS = _iodb()
    site = match.group(1)
    if site not in _PINS:
        return []
    bank, pio = _PINS[site]
    used = set()
    for other in context.get("lines", []):
        for taken in re.findall(r'SITE\s+"([^"]+)"', _lpf_code(other)):
            used.add(taken)
    free = sorted(pin for pin, (other_bank, other_pio) in _PINS.items()
                  if other_bank == bank and other_pio == pio and pin not in used)
    if not free:
        return []
    choice = context["rng"].choice(free) if "rng" in context else free[0]
    return [(match.start(1), match.end(1), choice)]


IO_TYPES = {"LVDS25": "LVCMOS25", "LVDS": "LVCMOS25", "LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25",
            "LVCMOS18": "LVCMOS25", "LVCMOS25D": "LVDS25", "SSTL135_I": "SSTL15_I", "SUBLVDS": "LVDS25"}


def changed_io_type(line, context):
    code = _lpf_code(line)
    match = re.search(r"\bIO_TYPE\s*=\s*(\w+)", code)
    if match is None or match.group(1) not in IO_TYPES:
        return []
    return [(match.start(1), match.end(1), IO_TYPES[match.group(1)])]


IO_SETTINGS = {"DRIVE": {"4": "8", "8": "4", "12": "8", "16": "12"},
               "SLEWRATE": {"SLOW": "FAST", "FAST": "SLOW"},
               "DIFFRESISTOR": {"100": "OFF", "OFF": "100"},
               "PULLMODE": {"UP": "NONE", "DOWN": "NONE", "NONE": "UP"},
               "TERMINATION": {"OFF": "50", "50": "OFF"}}


def changed_io_setting(line, context):
    code = _lpf_code(line)
    sites = []
    for match in re.finditer(r"\b(DRIVE|SLEWRATE|DIFFRESISTOR|PULLMODE|TERMINATION)\s*=\s*(\w+)", code):
        replacement = IO_SETTINGS[match.group(1)].get(match.group(2))
        if replacement is not None:
            sites.append((match.start(2), match.end(2), replacement))
    return sites


def lowered_frequency(line, context):
    kind = context.get("kind", "constraints")
    end = code_part(line, kind)
    code = line[:end]
    if kind == "constraints":
        pattern = r"\bFREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+(\d+(?:\.\d+)?)\s*MHZ"
    else:
        pattern = r"--freq\s+(\d+(?:\.\d+)?)"
    sites = []
    for match in re.finditer(pattern, code, re.IGNORECASE):
        value = float(match.group(1))
        lowered = value * 0.9
        text = f"{lowered:.2f}".rstrip("0").rstrip(".") if "." in match.group(1) or lowered != int(lowered) \
            else str(int(lowered))
        sites.append((match.start(1), match.end(1), text))
    return sites


def dropped_constraint(line, context):
    code = _lpf_code(line).strip()
    if not re.match(r"(LOCATE|IOBUF|FREQUENCY|BLOCK|MULTICYCLE|INPUT_SETUP|CLOCK_TO_OUT|MAXDELAY)\b", code):
        return []
    start = len(line) - len(line.lstrip())
    return [(start, len(line), "# " + line[start:])]


# flow operators

# options that name inputs, outputs or logs, or set the thread count, change no setting
OUTPUT_OPTIONS = {"-p", "-c", "-s", "-q", "-e", "-f", "-l", "-o", "-v", "--json", "--lpf", "--textcfg", "--log",
                  "--report", "--placed-svg", "--routed-svg", "--threads", "--write", "--sdf", "--compress"}


def dropped_option(line, context):
    end = code_part(line, "flow")
    text = masked(line, end)
    if not text.strip() or re.match(r"\s*(if|then|else|fi|for|do|done|case|esac|set|export|cd|mkdir|echo)\b", text):
        return []
    sites = []
    for match in re.finditer(r"(?<=\s)(--[A-Za-z0-9][\w-]*|-[A-Za-z][\w-]*)", text):
        option = match.group(1)
        if option in OUTPUT_OPTIONS:
            continue
        stop = match.end()
        value = re.match(r"\s+(\"[^\"]*\"|'[^']*'|[^\s;|&\\\-][^\s;|&]*)", line[stop:end])
        if value is not None:
            stop += value.end()
        start = match.start(1)
        while start > 0 and line[start - 1] == " ":
            start -= 1
        sites.append((start, stop, ""))
    return sites


# registry, in a fixed order

OPERATORS = {
    "invert_condition": (invert_condition, ("rtl",)),
    "off_by_one": (off_by_one, ("rtl", "flow")),
    "swap_operands": (swap_operands, ("rtl",)),
    "changed_operator": (changed_operator, ("rtl",)),
    "dropped_register": (dropped_register, ("rtl",)),
    "changed_pll_divider": (changed_pll_divider, ("rtl", "flow")),
    "changed_locate": (changed_locate, ("constraints",)),
    "changed_io_type": (changed_io_type, ("constraints",)),
    "changed_io_setting": (changed_io_setting, ("constraints",)),
    "lowered_frequency": (lowered_frequency, ("constraints", "flow")),
    "dropped_constraint": (dropped_constraint, ("constraints",)),
    "dropped_option": (dropped_option, ("flow",)),
}


def sites(operator, line, context):
    function, kinds = OPERATORS[operator]
    if context.get("kind") not in kinds:
        return []
    found = []
    seen = set()
    for start, end, replacement in function(line, context):
        if line[start:end] == replacement or (start, end, replacement) in seen:
            continue
        seen.add((start, end, replacement))
        found.append((start, end, replacement))
    return found


def applicable(line, context):
    return [name for name in OPERATORS if sites(name, line, context)]
