#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# activity_binds.py  Monitor binds for every RTL register and macro port
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from collections import OrderedDict
from pathlib import Path

MONITOR_REGISTER = "activity_register"
MONITOR_PORT     = "activity_port"

# register clock gates of the kit, by role of each pin
GATE_CELLS       = {"sg13g2_slgcp_1": {"clk": "CLK", "enable": "GATE", "test": "SCE", "out": "GCLK"}}

NAME = re.compile(r"(?<![\w$.'])[A-Za-z_][\w$]*")
NET  = re.compile(r"[A-Za-z_]\w*(?:\[[^\[\]]+\]|\.[A-Za-z_]\w*)*")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<number>\d[\d_]*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-F_xXzZ?]+|'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+
               |'[01xXzZ](?![A-Za-z0-9_])|\d[\d_]*(?:\.\d+)?)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*|\$[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<op>===|!==|<<<|>>>|<=|>=|==|!=|&&|\|\||<<|>>|\+\+|--|\+=|-=|::|\+:|-:|\*\*
          |[-+*/%&|^~!<>=?:;,.()\[\]{}@#'])
""", re.S | re.X)

TYPES      = {"logic", "reg", "bit", "int", "integer", "wire", "byte", "shortint", "longint"}
DIRECTIONS = {"input", "output", "inout"}
KEYWORDS   = TYPES | DIRECTIONS | {
    "module", "endmodule", "begin", "end", "if", "else", "case", "casez", "casex", "endcase",
    "for", "assign", "always", "always_ff", "always_comb", "always_latch", "initial", "final",
    "function", "endfunction", "task", "endtask", "typedef", "localparam", "parameter", "genvar",
    "generate", "endgenerate", "default", "posedge", "negedge", "or", "signed", "unsigned",
    "unique", "priority", "automatic", "return", "enum", "struct", "packed"}
PAIRS      = {"(": ")", "[": "]", "{": "}"}


class ReadError(Exception):
    pass


class GateError(ReadError):
    pass


class Token:
    def __init__(self, text, start, end, line):
        self.text = text
        self.start = start
        self.end = end
        self.line = line


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ReadError(f"{path}:{line}: can't read '{text[position:position + 20].strip()}'")
        if match.lastgroup not in ("space", "comment"):
            line = text.count("\n", 0, position) + 1
            tokens.append(Token(match.group(), match.start(), match.end(), line))
        position = match.end()
    return tokens


def strip_parens(text):
    while text.startswith("(") and text.endswith(")"):
        depth = 0
        for index, char in enumerate(text):
            depth += char == "("
            depth -= char == ")"
            if depth == 0 and index < len(text) - 1:
                return text
        text = text[1:-1].strip()
    return text


# =============================================================================
# Constant expressions
# =============================================================================

def evaluate(text, params):
    """Integer value of an expression of numbers and parameters, else None."""
    def number(match):
        body = match.group(0).replace("_", "")
        if "'" not in body:
            return body
        base = body.split("'")[1].lstrip("sS")
        digits = base[1:]
        if re.search(r"[xXzZ?]", digits):
            raise ValueError(body)
        return str(int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base[0].lower()]))

    try:
        expression = re.sub(r"\d[\d_]*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-F_xXzZ?]+|\d[\d_]*", number, text)
        names = set(re.findall(r"[A-Za-z_$][A-Za-z0-9_$]*", expression))
        for name in names:
            if name not in params or params[name] is None:
                return None
        expression = re.sub(r"[A-Za-z_$][A-Za-z0-9_$]*", lambda m: str(params[m.group(0)]), expression)
        expression = expression.replace("/", "//").replace("&&", " and ").replace("||", " or ")
        expression = re.sub(r"!(?!=)", " not ", expression)
        value = eval(expression, {"__builtins__": {}}, {})
    except (ValueError, SyntaxError, ZeroDivisionError, TypeError, NameError):
        return None
    return int(value) if isinstance(value, (int, bool)) else None


def substitute(text, values):
    for name, value in values.items():
        text = re.sub(rf"(?<![\w$.']){re.escape(name)}(?![\w$])", str(value), text)
    return text


def canonical(text, params):
    """A net without spaces and with its constant selects evaluated, else the text."""
    text = strip_parens(text.strip())
    compact = re.sub(r"\s+", "", text)
    if not NET.fullmatch(compact):
        return text

    def select(match):
        pieces = re.split(r"(\+:|-:|:)", match.group(1))
        values = [piece if piece in ("+:", "-:", ":") else evaluate(piece, params) for piece in pieces]
        return "[" + "".join(piece if value is None else str(value) for piece, value in zip(pieces, values)) + "]"

    return re.sub(r"\[([^\[\]]+)\]", select, compact)


def split_net(net):
    """Leading name of a net, and its selects when it has no hierarchy."""
    match = re.fullmatch(r"([A-Za-z_]\w*)((?:\[[^\[\]]+\])*)", net)
    return (match.group(1), match.group(2)) if match else (None, None)


# =============================================================================
# Parser
# =============================================================================

class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.params = []        # (name, expression), in order
        self.overridable = set()
        self.ports = {}         # name -> direction
        self.arrays = {}        # name -> unpacked range text, or None
        self.declared = set()
        self.typedefs = set()
        self.instances = []     # (module, name, parameter expressions, connections, scope)
        self.assigns = []       # (net, expression, scope)
        self.blocks = []        # always_ff blocks


class Scope:
    """A named generate-for block."""

    def __init__(self, label, genvar, start, relation, end, parent, line):
        self.label = label
        self.genvar = genvar
        self.start = start
        self.relation = relation
        self.end = end
        self.parent = parent
        self.line = line
        self.declared = set()
        self.arrays = {}

    def chain(self):
        scope = self
        while scope is not None:
            yield scope
            scope = scope.parent


class Pass:
    """One pass through a generate block: genvar values and the prefix of each block."""

    def __init__(self, scope, values, prefixes):
        self.scope = scope
        self.values = values
        self.prefixes = prefixes

    def resolve(self, text):
        """The text in module scope: genvars by value, nets of the block by hierarchical name."""
        if self.scope is None:
            return text

        def name(match):
            word = match.group(0)
            if word in self.values:
                return str(self.values[word])
            for scope in self.scope.chain():
                if word in scope.declared:
                    return self.prefixes[scope] + word
            return word

        return NAME.sub(name, text)

    def path(self):
        return self.prefixes[self.scope].replace(".", "/") if self.scope else ""


def passes(scope, params, where):
    if scope is None:
        return [Pass(None, {}, {})]
    found = []
    for outer in passes(scope.parent, params, where):
        known = {**params, **outer.values}
        first = evaluate(scope.start, known)
        last = evaluate(scope.end, known)
        if first is None or last is None:
            raise ReadError(f"{where}:{scope.line}: bounds of generate loop {scope.label} are not constant")
        for value in range(first, last + 1 if scope.relation == "<=" else last):
            prefix = outer.prefixes.get(scope.parent, "") + f"{scope.label}[{value}]."
            found.append(Pass(scope, {**outer.values, scope.genvar: value}, {**outer.prefixes, scope: prefix}))
    return found


class Parser:
    def __init__(self, tokens, text, path):
        self.tokens = tokens
        self.text = text
        self.path = path
        self.index = 0

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index].text if index < len(self.tokens) else ""

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise ReadError(f"{self.path}: ends inside a construct")
        token = self.tokens[self.index]
        if expected is not None and token.text != expected:
            raise self.error(f"'{expected}' expected, found '{token.text}'")
        self.index += 1
        return token

    def error(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)].line
        return ReadError(f"{self.path}:{line}: {message}")

    def source(self, first, last):
        return " ".join(self.text[self.tokens[first].start:self.tokens[last].end].split())

    def until(self, stops):
        """Tokens up to the first of stops at depth 0, which is not taken."""
        first = self.index
        depth = 0
        while self.index < len(self.tokens):
            text = self.peek()
            if depth == 0 and text in stops:
                return first, self.index
            if text in PAIRS:
                depth += 1
            elif text in PAIRS.values():
                depth -= 1
                if depth < 0:
                    return first, self.index
            self.index += 1
        raise ReadError(f"{self.path}: ends inside a construct")

    def balanced(self):
        self.take("(")
        first, stop = self.until({")"})
        self.take(")")
        if stop == first:
            return ""
        return self.source(first, stop - 1)

    def split(self, first, stop):
        parts = []
        depth = 0
        start = first
        for index in range(first, stop):
            text = self.tokens[index].text
            if text in PAIRS:
                depth += 1
            elif text in PAIRS.values():
                depth -= 1
            elif text == "," and depth == 0:
                parts.append((start, index))
                start = index + 1
        if start < stop:
            parts.append((start, stop))
        return parts

    # -------------------------------------------------------------------------
    # Modules
    # -------------------------------------------------------------------------

    def modules(self):
        found = []
        while self.index < len(self.tokens):
            if self.peek() == "module":
                found.append(self.module())
            elif self.peek() == "`":
                raise self.error("compiler directives are not read")
            else:
                self.index += 1
        return found

    def module(self):
        self.take("module")
        module = Module(self.take().text, self.path)
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            first, stop = self.until({")"})
            self.take(")")
            for start, end in self.split(first, stop):
                self.parameter(module, start, end, True)
        if self.peek() == "(":
            self.take("(")
            first, stop = self.until({")"})
            self.take(")")
            direction = None
            for start, end in self.split(first, stop):
                words = [self.tokens[i].text for i in range(start, end)]
                if words[0] in DIRECTIONS:
                    direction = words[0]
                names = [w for w in words if re.match(r"[A-Za-z_]", w) and w not in KEYWORDS]
                if direction is None or not names:
                    raise self.error(f"port list of {module.name} is not ANSI")
                module.ports[names[-1]] = direction
                module.declared.add(names[-1])
        self.take(";")
        self.body(module)
        return module

    def parameter(self, module, start, end, overridable):
        words = [self.tokens[i].text for i in range(start, end)]
        if "=" not in words:
            raise self.error("parameter without a value")
        equals = start + words.index("=")
        name = self.tokens[equals - 1].text
        module.params.append((name, self.source(equals + 1, end - 1)))
        if overridable:
            module.overridable.add(name)

    def body(self, module, scope=None):
        depth = 0
        while True:
            text = self.peek()
            if text == "endmodule":
                if scope is not None:
                    raise self.error(f"{module.name}: generate block {scope.label} has no end")
                self.take()
                if depth:
                    raise self.error(f"{module.name}: unbalanced generate blocks")
                return
            if text == "":
                raise ReadError(f"{self.path}: {module.name} has no endmodule")
            if text == "end" and depth == 0 and scope is not None:
                self.take()
                if self.peek() == ":":
                    self.take()
                    self.take()
                return
            if text in ("always_ff", "always"):
                if depth:
                    raise self.error(f"{module.name}: a register in a conditional generate block is not read")
                module.blocks.append(self.always(scope))
            elif text in ("always_comb", "always_latch", "initial", "final"):
                self.take()
                self.statement()
            elif text in ("function", "task"):
                closing = "end" + text
                while self.take().text != closing:
                    pass
            elif text == "typedef":
                first, stop = self.until({";"})
                module.typedefs.add(self.tokens[stop - 1].text)
                self.take(";")
            elif text in ("localparam", "parameter"):
                if scope is not None:
                    raise self.error(f"{module.name}: a parameter in generate block {scope.label} is not read")
                self.take()
                first, stop = self.until({";"})
                self.take(";")
                for start, end in self.split(first, stop):
                    self.parameter(module, start, end, text == "parameter")
            elif text == "assign":
                self.take()
                first, stop = self.until({";"})
                self.take(";")
                words = [self.tokens[i].text for i in range(first, stop)]
                if "=" in words:
                    equals = first + words.index("=")
                    net, text = self.source(first, equals - 1), self.source(equals + 1, stop - 1)
                    module.assigns.append((net, text, scope))
            elif text in TYPES or text in module.typedefs or text == "genvar":
                self.declaration(module, scope)
            elif text == "begin":
                self.take()
                depth += 1
                if self.peek() == ":":
                    self.take()
                    self.take()
            elif text == "end":
                self.take()
                depth -= 1
                if self.peek() == ":":
                    self.take()
                    self.take()
            elif text == "for":
                if depth:
                    raise self.error(f"{module.name}: a generate loop in a conditional generate block is not read")
                self.generate_loop(module, scope)
            elif text == "if":
                self.take()
                self.balanced()
            elif text in ("else", "generate", "endgenerate"):
                self.take()
            elif (re.match(r"[A-Za-z_]", text) and text not in KEYWORDS
                  and (self.peek(1) == "#" or (re.match(r"[A-Za-z_]", self.peek(1)) and self.peek(2) == "("))):
                module.instances.append(self.instance() + (scope,))
            else:
                self.until({";"})
                self.take(";")

    def loop_header(self):
        """Loop variable, first value, relation and bound of a for header."""
        self.take("for")
        self.take("(")
        first, stop = self.until({";"})
        initial = self.source(first, stop - 1)
        self.take(";")
        first, stop = self.until({";"})
        condition = self.source(first, stop - 1)
        self.take(";")
        first, stop = self.until({")"})
        step = self.source(first, stop - 1)
        self.take(")")
        loop = re.fullmatch(r"(?:int|integer|genvar)?\s*([A-Za-z_]\w*)\s*=\s*(.+)", initial)
        bound = re.fullmatch(r"([A-Za-z_]\w*)\s*(<=|<)\s*(.+)", condition)
        if not loop or not bound or bound.group(1) != loop.group(1) or \
                not re.fullmatch(rf"{loop.group(1)}\s*(\+\+|\+=\s*1|=\s*{loop.group(1)}\s*\+\s*1)", step):
            raise self.error(f"for loop '{initial}; {condition}; {step}' is not read")
        return loop.group(1), loop.group(2), bound.group(2), bound.group(3)

    def generate_loop(self, module, parent):
        line = self.tokens[self.index].line
        genvar, start, relation, end = self.loop_header()
        if self.peek() != "begin" or self.peek(1) != ":":
            raise self.error(f"{module.name}: a generate loop without a named begin block is not read")
        self.take("begin")
        self.take(":")
        label = self.take().text
        scope = Scope(label, genvar, start, relation, end, parent, line)
        (module.declared if parent is None else parent.declared).add(label)
        self.body(module, scope)

    def declaration(self, module, scope=None):
        owner = module if scope is None else scope
        first, stop = self.until({";"})
        self.take(";")
        index = first
        while index < stop and (self.tokens[index].text in TYPES | {"signed", "unsigned", "genvar"}
                                or self.tokens[index].text == "["
                                or index == first):
            if self.tokens[index].text == "[":
                depth = 0
                while True:
                    text = self.tokens[index].text
                    depth += text == "["
                    depth -= text == "]"
                    index += 1
                    if depth == 0:
                        break
            else:
                index += 1
        for start, end in self.split(index, stop):
            name = self.tokens[start].text
            owner.declared.add(name)
            ranges = []
            position = start + 1
            while position < end and self.tokens[position].text == "[":
                close = position
                depth = 0
                while True:
                    text = self.tokens[close].text
                    depth += text == "["
                    depth -= text == "]"
                    if depth == 0:
                        break
                    close += 1
                ranges.append(self.source(position + 1, close - 1))
                position = close + 1
            if len(ranges) > 1:
                raise self.error(f"{name}: arrays of more than one unpacked dimension are not read")
            owner.arrays[name] = ranges[0] if ranges else None

    def instance(self):
        module_name = self.take().text
        parameters = {}
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            first, stop = self.until({")"})
            self.take(")")
            parameters = self.connections(first, stop)
        name = self.take().text
        self.take("(")
        first, stop = self.until({")"})
        self.take(")")
        self.take(";")
        return (module_name, name, parameters, self.connections(first, stop))

    def connections(self, first, stop):
        found = {}
        for start, end in self.split(first, stop):
            if self.tokens[start].text != "." or self.tokens[start + 2].text != "(":
                raise self.error("only named connections are read")
            port = self.tokens[start + 1].text
            found[port] = self.source(start + 3, end - 2) if end - 2 >= start + 3 else ""
        return found

    # -------------------------------------------------------------------------
    # Statements
    # -------------------------------------------------------------------------

    def always(self, scope=None):
        line = self.tokens[self.index].line
        self.take()
        self.take("@")
        sensitivity = self.balanced()
        edges = re.findall(r"(posedge|negedge)\s+([A-Za-z_]\w*(?:\s*\[[^\]]*\])*)", sensitivity)
        if not edges or edges[0][0] != "posedge":
            raise ReadError(f"{self.path}:{line}: always block without a rising clock edge is not read")
        if len(edges) > 2 or len(edges) != len(re.split(r"\bor\b|,", sensitivity)):
            raise ReadError(f"{self.path}:{line}: sensitivity list '{sensitivity}' is not read")
        return {"line": line, "clock": edges[0][1], "reset": edges[1] if len(edges) == 2 else None,
                "scope": scope, "body": self.statement()}

    def statement(self):
        text = self.peek()
        if text == "begin":
            self.take()
            if self.peek() == ":":
                self.take()
                self.take()
            items = []
            while self.peek() != "end":
                items.append(self.statement())
            self.take("end")
            if self.peek() == ":":
                self.take()
                self.take()
            return ("block", items)
        if text == "if":
            self.take()
            condition = self.balanced()
            then = self.statement()
            otherwise = None
            if self.peek() == "else":
                self.take()
                otherwise = self.statement()
            return ("if", condition, then, otherwise)
        if text in ("unique", "priority"):
            self.take()
            return self.statement()
        if text in ("case", "casez", "casex"):
            self.take()
            selector = self.balanced()
            items = []
            while self.peek() != "endcase":
                if self.peek() == "default":
                    self.take()
                    if self.peek() == ":":
                        self.take()
                    items.append((None, self.statement()))
                    continue
                first, stop = self.until({":"})
                self.take(":")
                labels = [self.source(start, end - 1) for start, end in self.split(first, stop)]
                items.append((labels, self.statement()))
            self.take("endcase")
            return ("case", selector, items)
        if text == "for":
            name, first, relation, bound = self.loop_header()
            return ("for", name, first, relation, bound, self.statement())
        if text == ";":
            self.take()
            return ("empty",)
        first, stop = self.until({";"})
        self.take(";")
        words = [self.tokens[i].text for i in range(first, stop)]
        depth = 0
        for offset, word in enumerate(words):
            if word in PAIRS:
                depth += 1
            elif word in PAIRS.values():
                depth -= 1
            elif depth == 0 and word in ("<=", "="):
                kind = "nonblocking" if word == "<=" else "blocking"
                return (kind, self.source(first, first + offset - 1), self.source(first + offset + 1, stop - 1),
                        self.tokens[first].line)
        if words and words[0].startswith("$"):
            return ("call", self.source(first, stop - 1))
        raise self.error(f"statement '{self.source(first, stop - 1)}' is not read")


# =============================================================================
# Load conditions
# =============================================================================

def first_select(text):
    text = text.strip()
    if not text.startswith("["):
        return None
    depth = 0
    for index, char in enumerate(text):
        depth += char == "["
        depth -= char == "]"
        if depth == 0:
            return text[1:index].strip()
    return None


def conjuncts(text):
    """The terms of a && b && c, where nothing binds looser than &&."""
    text = strip_parens(text)
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        depth += char in "([{"
        depth -= char in ")]}"
        if depth == 0 and (text.startswith("||", index) or char == "?"):
            return [text]
        if depth == 0 and text.startswith("&&", index):
            parts.append(text[start:index].strip())
            start = index + 2
    parts.append(text[start:].strip())
    return [strip_parens(part) for part in parts]


def negate(text):
    text = strip_parens(text)
    match = re.fullmatch(r"[!~]\s*([A-Za-z_]\w*)", text)
    if match:
        return match.group(1)
    if re.fullmatch(r"[^|&?!<>=]+==[^|&?!<>=]+", text):
        return text.replace("==", "!=")
    if re.fullmatch(r"[A-Za-z_][\w\[\]:.']*", text):
        return f"!{text}"
    return f"!({text})"


class Loads:
    """Every path to an assignment, as the conditions along it."""

    def __init__(self, module, params, block, where=None):
        self.module = module
        self.params = params
        self.block = block
        self.where = where  # pass through a generate block
        self.paths = {}     # variable -> [(conditions, element text or None)]
        self.bits = {}      # vector that is not an array -> [(conditions, bit select text or None)]
        self.loops = set()

    def text(self, text, values):
        text = substitute(text, values)
        return self.where.resolve(text) if self.where is not None else text

    def walk(self, node, conditions, values, unroll):
        kind = node[0]
        if kind == "block":
            for item in node[1]:
                self.walk(item, conditions, values, unroll)
        elif kind == "if":
            condition = self.text(node[1], values)
            self.walk(node[2], conditions + [(part, True) for part in conjuncts(condition)], values, unroll)
            if node[3] is not None:
                self.walk(node[3], conditions + [(condition, False)], values, unroll)
        elif kind == "case":
            selector = strip_parens(self.text(node[1], values))
            matches = []
            for labels, item in node[2]:
                if labels is None:
                    continue
                match = " || ".join(f"{selector} == {strip_parens(self.text(label, values))}"
                                    for label in labels)
                matches.append(match)
                self.walk(item, conditions + [(match, True)], values, unroll)
            for labels, item in node[2]:
                if labels is None:
                    self.walk(item, conditions + [(match, False) for match in matches], values, unroll)
        elif kind == "for":
            _, name, start, relation, end, item = node
            first = evaluate(self.text(start, values), self.params)
            last = evaluate(self.text(end, values), self.params)
            if first is None or last is None:
                raise ReadError(f"{self.module.path}:{self.block['line']}: loop bounds of {name} are not constant")
            if not unroll:
                self.loops.add(name)
                self.walk(item, conditions, values, unroll)
                return
            for value in range(first, last + 1 if relation == "<=" else last):
                self.walk(item, conditions, {**values, name: value}, unroll)
        elif kind == "nonblocking":
            target = substitute(node[1], values)
            match = re.match(r"([A-Za-z_]\w*)\s*(.*)$", target)
            if not match:
                raise ReadError(f"{self.module.path}:{node[3]}: assignment to '{target}' is not read")
            name = match.group(1)
            for scope in (self.block["scope"].chain() if self.block["scope"] else []):
                if name in scope.declared:
                    raise ReadError(f"{self.module.path}:{node[3]}: register {name} is declared inside generate "
                                    f"block {scope.label}, and only registers of module scope are read")
            if name not in self.module.declared:
                raise ReadError(f"{self.module.path}:{node[3]}: {name} is not declared")
            select = first_select(self.text(match.group(2), {}))
            element = None
            if self.module.arrays.get(name):
                element = select
                if element is None:
                    raise ReadError(f"{self.module.path}:{node[3]}: {name} is written whole, not by element")
            else:
                self.bits.setdefault(name, []).append((conditions, select))
            self.paths.setdefault(name, []).append((conditions, element))
        elif kind == "blocking":
            raise ReadError(f"{self.module.path}:{node[3]}: blocking assignment in an always_ff is not read")


def functional_part(module, block):
    """The statement under the reset branch's else, and the reset term."""
    body = block["body"]
    if block["reset"] is None:
        return body, None
    while body[0] == "block" and len(body[1]) == 1:
        body = body[1][0]
    edge, name = block["reset"]
    asserted = f"!{name}" if edge == "negedge" else name
    if body[0] != "if" or strip_parens(body[1]).replace("~", "!").replace(" ", "") != asserted:
        raise ReadError(f"{module.path}:{block['line']}: the reset branch on {name} is not read")
    return body[3] if body[3] is not None else ("empty",), negate(asserted)


def simplify(guards):
    """Sum of products, reduced by absorption and by x C + !x D = x C + D where D
    holds every term of C. A negated x may be a conjunction."""
    terms = []
    for guard in guards:
        term = frozenset(guard)
        if any((text, not polarity) in term for text, polarity in term):
            continue
        terms.append(term)
    changed = True
    while changed:
        changed = False
        terms = list(dict.fromkeys(terms))
        for index, term in enumerate(terms):
            for text, polarity in term:
                opposite = {(text, False)} if polarity else {(part, True) for part in conjuncts(text)}
                rest = term - {(text, polarity)}
                if any(other is not term and opposite <= other and other - opposite <= rest for other in terms):
                    terms[index] = rest
                    changed = True
                    break
            if changed:
                break
        if not changed:
            kept = [term for term in terms if not any(other < term for other in terms)]
            if len(kept) != len(terms):
                terms = kept
                changed = True
    return terms


def literal(text, polarity, wrap):
    if not polarity:
        return negate(text)
    text = strip_parens(text)
    if wrap and re.search(r"\|\||\?", text):
        return f"({text})"
    return text


def phrase(terms):
    if not terms:
        return "never"
    if any(len(term) == 0 for term in terms):
        return "every cycle"
    common = frozenset.intersection(*terms) if len(terms) > 1 else frozenset()
    if common:
        rest = phrase([term - common for term in terms])
        words = [literal(text, polarity, True) for text, polarity in sorted(common, key=lambda l: (not l[1], l[0]))]
        return " && ".join(words + [f"({rest})"])
    parts = []
    for term in sorted(terms, key=lambda t: (len(t), sorted(t))):
        words = [literal(text, polarity, len(term) > 1)
                 for text, polarity in sorted(term, key=lambda l: (not l[1], l[0]))]
        parts.append(" && ".join(words))
    return " || ".join(parts)


def expression(terms, reset):
    if any(len(term) == 0 for term in terms):
        body = "1'b1"
    elif not terms:
        body = "1'b0"
    else:
        body = " || ".join("(" + " && ".join(f"({strip_parens(text)})" if polarity else f"!({strip_parens(text)})"
                                             for text, polarity in sorted(term)) + ")"
                           for term in terms)
    return f"({reset}) && ({body})" if reset else body


# =============================================================================
# Design
# =============================================================================

def instance_params(module, overrides, parent_params):
    params = {}
    for name, text in module.params:
        if name in overrides and name in module.overridable:
            params[name] = evaluate(overrides[name], parent_params)
        else:
            params[name] = evaluate(text, params)
    return params


def element_range(text, params, where):
    parts = [part.strip() for part in text.split(":")]
    values = [evaluate(part, params) for part in parts]
    if None in values or len(values) > 2:
        raise ReadError(f"{where}: array range [{text}] is not constant")
    if len(values) == 1:
        return list(range(values[0]))
    low, high = min(values), max(values)
    return list(range(low, high + 1))


def registers(module, params):
    """Each register element: name, element, clock net, reset, load condition and its phrase."""
    writers = OrderedDict()
    for block in module.blocks:
        body, reset = functional_part(module, block)
        short = Loads(module, params, block)
        short.walk(body, [], {}, False)
        for where in passes(block["scope"], params, module.path):
            exact = Loads(module, params, block, where)
            exact.walk(body, [], {}, True)
            resets = reset_writes(module, params, block, where)
            writer = {"block": block, "exact": exact, "resets": resets, "short": short, "reset": reset,
                      "clock": canonical(where.resolve(block["clock"]), params)}
            names = list(resets.paths if resets else []) + list(exact.paths)
            for name in dict.fromkeys(names):
                writers.setdefault(name, []).append(writer)

    found = []
    for name, written in writers.items():
        array = module.arrays.get(name)
        if len(written) == 1 and written[0]["block"]["scope"] is None:
            writer = written[0]
            summary = summary_phrase(writer["short"], name, params)
            paths = writer["exact"].paths.get(name, [])
            if not array:
                found.append(register_entry(name, None, writer, simplify([c for c, _ in paths]), summary))
                continue
            for element in element_range(array, params, f"{module.path}: {name}"):
                guards = []
                for conditions, select in paths:
                    value = evaluate(select, params)
                    if value is None:
                        guards.append(conditions + [(f"({select}) == {element}", True)])
                    elif value == element:
                        guards.append(conditions)
                found.append(register_entry(name, element, writer, simplify(guards), summary))
            continue

        # by element, each from its own block or generate pass
        owners = element_writers(module, params, name, written)
        for element, writer in sorted(owners.items()):
            selects = writer["exact"].paths if array else writer["exact"].bits
            guards = [conditions for conditions, select in selects.get(name, [])
                      if evaluate(select, params) == element]
            found.append(register_entry(name, element, writer, simplify(guards),
                                        summary_phrase(writer["short"], name, params)))
    return found


def register_entry(name, element, writer, terms, summary):
    return {"name": name, "element": element, "clock": writer["clock"], "reset": writer["reset"],
            "condition": expression(terms, writer["reset"]), "phrase": summary, "body": expression(terms, None)}


def summary_phrase(short, name, params):
    summary = phrase(simplify([conditions for conditions, _ in short.paths.get(name, [])]))
    # An element picked by a loop index, a genvar or a constant needs no note.
    genvars = {scope.genvar for scope in short.block["scope"].chain()} if short.block["scope"] else set()
    selects = sorted({element for _, element in short.paths.get(name, [])
                      if element is not None and element not in short.loops
                      and not set(NAME.findall(element)) <= genvars
                      and evaluate(element, params) is None})
    if selects:
        summary += " (element " + ", ".join(selects) + ")"
    return summary


def element_writers(module, params, name, written):
    """Element -> writer of a register written in several blocks or generate passes, by constant selects."""
    array = module.arrays.get(name)
    owners = {}
    for writer in written:
        line = writer["block"]["line"]
        selects = []
        for walker in (writer["resets"], writer["exact"]):
            if walker is not None:
                selects += [select for _, select in (walker.paths if array else walker.bits).get(name, [])]
        for select in selects:
            if select is None:
                raise ReadError(f"{module.path}:{line}: {name} is written whole in more than one block "
                                f"or generate pass")
            value = evaluate(select, params)
            if value is None:
                raise ReadError(f"{module.path}:{line}: {name}[{select}] picks no constant element, though "
                                f"{name} is written in more than one block or generate pass")
            if owners.setdefault(value, writer) is not writer:
                raise ReadError(f"{module.path}:{line}: {name}[{value}] is written in more than one block or "
                                f"generate pass")
    if array:
        missing = [str(element) for element in element_range(array, params, f"{module.path}: {name}")
                   if element not in owners]
        if missing:
            raise ReadError(f"{module.path}: elements {', '.join(missing)} of {name} are written by no block")
    return owners


def reset_writes(module, params, block, where):
    if block["reset"] is None:
        return None
    body = block["body"]
    while body[0] == "block" and len(body[1]) == 1:
        body = body[1][0]
    walker = Loads(module, params, block, where)
    walker.walk(body[2], [], {}, True)
    return walker


def read_cells(path):
    cells = {}
    text = Path(path).read_text()
    for name, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
        pins = {}
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            for pin in names.split(","):
                pins[pin.strip().split()[-1]] = direction
        cells[name] = pins
    return cells


def read_constraints(path):
    text = Path(path).read_text().replace("\\\n", " ")
    ports, pins, cases = {}, {}, {}
    for line in text.splitlines():
        name = re.search(r"-name\s+(\S+)", line)
        if line.startswith("create_clock") and name:
            for port in re.findall(r"get_ports\s+\{?([^\]\}\s]+)", line):
                ports[port] = name.group(1)
        elif line.startswith("create_generated_clock") and name:
            for pin in re.findall(r"get_pins\s+\{?([^\]\}\s]+)", line):
                pins[pin] = name.group(1)
        elif line.startswith("set_case_analysis"):
            value = line.split()[1]
            for port in re.findall(r"get_ports\s+\{?([^\]\}\s]+)", line):
                cases[port] = value
    return ports, pins, cases


class Node:
    """A module or cell instance of the elaborated design."""

    def __init__(self, module, params, parent, connections, written):
        self.module = module
        self.params = params
        self.parent = parent
        self.connections = connections   # port -> expression in the parent's module scope
        self.written = written           # port -> expression as written, genvars and all
        self.instances = []              # (path, module name, overrides, connections, written)
        self.assigns = {}                # net -> expression


class Design:
    def __init__(self, modules, top, cells, constraints):
        self.modules = modules
        self.top = top
        self.cells = cells
        self.clock_ports, self.clock_pins, self.cases = constraints
        self.instances = {}     # path -> Node
        self.traces = {}

    def elaborate(self, path, module, params, parent, connections, written):
        node = Node(module, params, parent, connections, written)
        self.instances[path] = node
        unrolled = {}
        for scope in [scope for *_, scope in module.instances] + [scope for *_, scope in module.assigns]:
            if scope not in unrolled:
                unrolled[scope] = passes(scope, params, module.path)
        for child_module, name, overrides, child_connections, scope in module.instances:
            for each in unrolled[scope]:
                node.instances.append((f"{path}/{each.path()}{name}" if path else f"{each.path()}{name}",
                                       child_module, {key: each.resolve(text) for key, text in overrides.items()},
                                       {pin: each.resolve(text) for pin, text in child_connections.items()},
                                       child_connections))
        for net, text, scope in module.assigns:
            for each in unrolled[scope]:
                node.assigns[canonical(each.resolve(net), params)] = each.resolve(text)
        for child_path, child_module, overrides, child_connections, child_written in node.instances:
            if child_module in self.modules:
                child = self.modules[child_module]
                self.elaborate(child_path, child, instance_params(child, overrides, params), path,
                               child_connections, child_written)
            else:
                self.instances[child_path] = Node(child_module, {}, path, child_connections, child_written)

    def driver(self, path, net):
        """Follow a net to a top-level port or to the pin of a library cell."""
        for _ in range(100):
            node = self.instances[path]
            module = node.module
            net = canonical(net, node.params)
            base, selects = split_net(net)
            if not NET.fullmatch(net):
                raise ReadError(f"{path or self.top.name}: clock net '{net}' is not a plain name")
            if module.ports.get(base) == "input":
                if path == "":
                    return ("port", base)
                if not node.connections.get(base):
                    raise ReadError(f"{path}: input {base} is not connected")
                connected = canonical(node.connections[base], self.instances[node.parent].params)
                if selects and not re.fullmatch(r"[A-Za-z_]\w*", connected):
                    raise ReadError(f"{path}: {net} is a bit of input {base}, whose connection "
                                    f"'{connected}' is not read")
                path, net = node.parent, connected + selects
                continue
            if net in node.assigns:
                net = node.assigns[net]
                continue
            if selects and base in node.assigns:
                raise ReadError(f"{path or self.top.name}: {net} is a bit of {base}, whose assign is not read")
            source = None
            for child_path, _, _, child_connections, _ in node.instances:
                child = self.instances[child_path].module
                for pin, connected in child_connections.items():
                    connected = canonical(connected, node.params)
                    if connected == net:
                        inner = pin
                    elif selects and connected == base:
                        inner = pin + selects
                    else:
                        continue
                    if isinstance(child, Module) and child.ports.get(pin) == "output":
                        source = ("module", child_path, inner)
                    elif not isinstance(child, Module) and self.cells.get(child, {}).get(pin) == "output":
                        source = ("cell", child_path, pin)
            if source is None:
                raise ReadError(f"{path or self.top.name}: no driver found for {net}")
            if source[0] == "module":
                path, net = source[1], source[2]
                continue
            return ("pin", source[1], source[2])
        raise ReadError(f"{path}: clock trace of {net} does not end")

    def trace(self, path, net):
        """Clock of the constraints that a net of an instance carries, the register clock gates on
        the way, and the free-running clock net ahead of them in the instance's scope."""
        key = (path, net)
        if key in self.traces:
            return self.traces[key]
        home, gates, free = path, [], net
        for _ in range(10):
            found = self.driver(path, net)
            if found[0] == "port":
                if found[1] not in self.clock_ports:
                    raise ReadError(f"{path}/{net}: port {found[1]} carries no clock of the constraints")
                self.traces[key] = (self.clock_ports[found[1]], gates, free)
                return self.traces[key]
            cell_path, pin = found[1], found[2]
            if f"{cell_path}/{pin}" in self.clock_pins:
                self.traces[key] = (self.clock_pins[f"{cell_path}/{pin}"], gates, free)
                return self.traces[key]
            cell = self.instances[cell_path]
            # A clock multiplexer passes the input that the held select picks.
            if {"A0", "A1", "S"} <= set(cell.connections):
                select = self.driver(cell.parent, cell.connections["S"])
                if select[0] != "port" or select[1] not in self.cases:
                    raise ReadError(f"{cell_path}: select of clock multiplexer {cell.module} is not held by "
                                    f"the constraints")
                path, net = cell.parent, cell.connections["A" + self.cases[select[1]]]
                continue
            # A register clock gate passes the free clock on the edges where its enable is high.
            if cell.module in GATE_CELLS and pin == GATE_CELLS[cell.module]["out"]:
                gate = self.gate(home, cell_path)
                gates.append(gate)
                path, net, free = home, gate["clk"], gate["clk"]
                continue
            raise ReadError(f"{cell_path}: clock passes through {cell.module}, which is not read")
        raise ReadError(f"{path}/{net}: clock trace does not end")

    def clock(self, path, net):
        name, gates, _ = self.trace(path, net)
        if gates:
            raise ReadError(f"{path}: clock {net} passes through the register clock gate {gates[0]['full']}")
        return name

    def gate(self, home, cell_path):
        """Clock, enable and test enable of a register clock gate, as nets of the register's instance.
        The gate is the cell itself, or the module around it whose ports carry the cell's pins."""
        cell = self.instances[cell_path]
        pins = GATE_CELLS[cell.module]
        nets = {role: cell.connections.get(pins[role], "") for role in ("clk", "enable", "test")}
        written = {role: cell.written.get(pins[role], "") for role in ("clk", "enable", "test")}
        ancestors = [cell.parent]
        while ancestors[-1] not in (home, ""):
            ancestors.append(self.instances[ancestors[-1]].parent)
        if ancestors[-1] != home:
            raise GateError(f"{cell_path}: the register clock gate lies outside {home}, the instance of the "
                            f"registers that it clocks, so its enable cannot be bound there")
        where = cell_path
        for path in ancestors[:-1]:
            node = self.instances[path]
            for role, net in nets.items():
                if not net or evaluate(net, {}) is not None:
                    continue
                port = canonical(net, node.params)
                if node.module.ports.get(port) != "input":
                    raise GateError(f"{path}: the {role} pin of register clock gate {cell_path} is not "
                                    f"taken from an input of {node.module.name}")
                nets[role] = node.connections.get(port, "")
                written[role] = node.written.get(port, "")
            where = path

        module = self.instances[home].module
        if not nets["enable"].strip():
            raise GateError(f"{where}: the enable of the register clock gate is not connected, so the "
                            f"loads of the registers that it clocks cannot be counted")
        if not nets["clk"].strip():
            raise GateError(f"{where}: the clock input of the register clock gate is not connected")
        if not nets["test"].strip():
            raise GateError(f"{where}: the test enable of the register clock gate is not connected")
        known = module.declared | {name for name, _ in module.params}
        for name in NAME.findall(nets["enable"]):
            if name not in known and name not in KEYWORDS:
                raise GateError(f"{where}: the enable of the register clock gate reads {name}, which "
                                f"{module.name} does not declare")

        # The test enable is left out of the load where the constraints hold it low.
        enable = strip_parens(nets["enable"])
        held = evaluate(nets["test"], {}) == 0
        if not held:
            try:
                found = self.driver(home, nets["test"])
                held = found[0] == "port" and self.cases.get(found[1]) == "0"
            except ReadError:
                held = False
        if not held:
            enable = f"({enable}) || ({strip_parens(nets['test'])})"
        relative = where[len(home) + 1:] if home else where
        return {"path": relative, "full": where, "clk": nets["clk"], "enable": enable,
                "phrase": strip_parens(written["enable"]) if held else
                f"{strip_parens(written['enable'])} || {strip_parens(written['test'])}"}


# =============================================================================
# Output
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Bind an activity monitor to each register and macro port.")
    parser.add_argument("--design", required=True, help="design.json")
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--cells", required=True, help="Verilog models of the library cells")
    parser.add_argument("--binds", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--top", help="top module in place of the design file's")
    args = parser.parse_args()

    try:
        design_file = json.loads(Path(args.design).read_text())
        modules = {}
        for path in design_file["files"]:
            text = Path(path).read_text()
            for module in Parser(tokenize(text, path), text, path).modules():
                modules[module.name] = module
        top_name = args.top or design_file["top"]
        top = modules.get(top_name)
        if top is None:
            raise ReadError(f"top module {top_name} is not in the sources")
        design = Design(modules, top, read_cells(args.cells), read_constraints(args.constraints))
        design.elaborate("", top, instance_params(top, {}, {}), None, {}, {})

        # registers, one monitor per element, bound to every instance of the module
        binds = []
        monitors = {}
        instances = []
        for path, node in sorted(design.instances.items()):
            module = node.module
            if not isinstance(module, Module):
                continue
            found = registers(module, node.params)
            clocks = {}
            for register in found:
                try:
                    clock, gates, free = design.trace(path, register["clock"])
                except GateError:
                    raise
                except ReadError as error:
                    element = "" if register["element"] is None else f"[{register['element']}]"
                    raise ReadError(f"{error}, the clock of register {register['name']}{element}") from None
                body = register.pop("body")
                if gates:
                    # Behind a clock gate the register loads on the free clock's edges where the enable is high.
                    register["gated_clock"] = register["clock"]
                    register["clock"] = free
                    register["gate"] = gates[0]["path"]
                    register["enable"] = " && ".join(gate["enable"] for gate in gates)
                    terms = [register["reset"]] + [gate["enable"] for gate in gates] + [body]
                    register["condition"] = " && ".join(f"({strip_parens(term)})" for term in terms
                                                        if term and term != "1'b1")
                    enable = " && ".join(gate["phrase"] for gate in gates)
                    register["phrase"] = enable if register["phrase"] == "every cycle" else \
                        f"{enable} && ({register['phrase']})"
                clocks[register["clock"]] = clock
            if module.name in monitors:
                fields = ("name", "element", "clock", "condition", "gate")
                known = [tuple(r.get(field) for field in fields) for r in monitors[module.name]]
                if known != [tuple(r.get(field) for field in fields) for r in found]:
                    raise ReadError(f"{path}: registers differ between instances of {module.name}")
            else:
                monitors[module.name] = found
                for register in found:
                    register["monitor"] = "u_activity_" + register["name"] + \
                        ("" if register["element"] is None else f"_{register['element']}")
                    target = register["name"] if register["element"] is None else \
                        f"{register['name']}[{register['element']}]"
                    binds.append(f"bind {module.name} {MONITOR_REGISTER} {register['monitor']} "
                                 f"(.clk({register['clock']}), .value({target}), "
                                 f".load({register['condition']}), .bits($bits({target})));")
                names = [register["monitor"] for register in found]
                if len(set(names)) != len(names) or set(names) & module.declared:
                    raise ReadError(f"{module.name}: monitor names collide")
            if found:
                clocks = {net: clocks[net] for net in sorted({r["clock"] for r in found})}
                instances.append({"path": path, "module": module.name, "clocks": clocks})

        # macro ports by the kit's pin names: P_CLK, P_MEN, P_WEN, P_REN
        macros = []
        bound = set()
        for path, node in sorted(design.instances.items()):
            module, parent, connections = node.module, node.parent, node.connections
            if isinstance(module, Module) or module not in design_file.get("macros", []):
                continue
            ports = {}
            for pin in sorted(connections):
                letter = re.fullmatch(r"([A-Z])_CLK", pin)
                if not letter:
                    continue
                ports[letter.group(1)] = design.clock(parent, connections[pin])
                if (module, letter.group(1)) not in bound:
                    bound.add((module, letter.group(1)))
                    prefix = letter.group(1)
                    binds.append(f"bind {module} {MONITOR_PORT} u_activity_{prefix.lower()} "
                                 f"(.clk({prefix}_CLK), .men({prefix}_MEN), .wen({prefix}_WEN), "
                                 f".ren({prefix}_REN));")
            if not ports:
                raise ReadError(f"{path}: macro {module} has no clock pin")
            macros.append({"path": path, "module": module, "ports": ports})
        missing = set(design_file.get("macros", [])) - {macro["module"] for macro in macros}
        if missing:
            raise ReadError("macros of the design that no instance uses: " + " ".join(sorted(missing)))
    except (ReadError, OSError, KeyError) as error:
        print(f"activity binds: {error}", file=sys.stderr)
        return 1

    Path(args.binds).write_text(f"// Written by scripts/activity_binds.py from {args.design}\n\n"
                                + "\n".join(binds) + "\n")
    Path(args.map).write_text(json.dumps({"top": top.name, "modules": monitors, "instances": instances,
                                          "macros": macros}, indent=1) + "\n")
    count = sum(len(monitors[instance["module"]]) for instance in instances)
    print(f"activity binds: {count} register monitors in {len(instances)} instances, "
          f"{sum(len(m['ports']) for m in macros)} macro ports in {len(macros)} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
