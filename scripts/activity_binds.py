#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# activity_binds.py  Monitor binds for every RTL register and macro port
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

MONITOR_REGISTER = "activity_register"
MONITOR_PORT     = "activity_port"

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
        text = re.sub(rf"\b{name}\b", str(value), text)
    return text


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
        self.instances = []     # (module, name, parameter expressions, connections)
        self.assigns = {}       # net -> expression
        self.blocks = []        # always_ff blocks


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

    def body(self, module):
        depth = 0
        typedefs = set()
        while True:
            text = self.peek()
            if text == "endmodule":
                self.take()
                if depth:
                    raise self.error(f"{module.name}: unbalanced generate blocks")
                return
            if text == "":
                raise ReadError(f"{self.path}: {module.name} has no endmodule")
            if text in ("always_ff", "always"):
                if depth:
                    raise self.error(f"{module.name}: a register in a generate block is not read")
                module.blocks.append(self.always())
            elif text in ("always_comb", "always_latch", "initial", "final"):
                self.take()
                self.statement()
            elif text in ("function", "task"):
                closing = "end" + text
                while self.take().text != closing:
                    pass
            elif text == "typedef":
                first, stop = self.until({";"})
                typedefs.add(self.tokens[stop - 1].text)
                self.take(";")
            elif text in ("localparam", "parameter"):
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
                    module.assigns[self.source(first, equals - 1)] = self.source(equals + 1, stop - 1)
            elif text in TYPES or text in typedefs or text == "genvar":
                self.declaration(module)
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
            elif text in ("if", "for"):
                self.take()
                self.balanced()
            elif text in ("else", "generate", "endgenerate"):
                self.take()
            elif (re.match(r"[A-Za-z_]", text) and text not in KEYWORDS
                  and (self.peek(1) == "#" or (re.match(r"[A-Za-z_]", self.peek(1)) and self.peek(2) == "("))):
                module.instances.append(self.instance())
            else:
                self.until({";"})
                self.take(";")

    def declaration(self, module):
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
            module.declared.add(name)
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
            module.arrays[name] = ranges[0] if ranges else None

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

    def always(self):
        line = self.tokens[self.index].line
        self.take()
        self.take("@")
        sensitivity = self.balanced()
        edges = re.findall(r"(posedge|negedge)\s+([A-Za-z_][A-Za-z0-9_]*)", sensitivity)
        if not edges or edges[0][0] != "posedge":
            raise ReadError(f"{self.path}:{line}: always block without a rising clock edge is not read")
        if len(edges) > 2 or len(edges) != len(re.split(r"\bor\b|,", sensitivity)):
            raise ReadError(f"{self.path}:{line}: sensitivity list '{sensitivity}' is not read")
        return {"line": line, "clock": edges[0][1], "reset": edges[1] if len(edges) == 2 else None,
                "body": self.statement()}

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
            self.take()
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
            return ("for", loop.group(1), loop.group(2), bound.group(2), bound.group(3), self.statement())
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

    def __init__(self, module, params, block):
        self.module = module
        self.params = params
        self.block = block
        self.paths = {}     # variable -> [(conditions, element text or None)]
        self.loops = set()

    def walk(self, node, conditions, values, unroll):
        kind = node[0]
        if kind == "block":
            for item in node[1]:
                self.walk(item, conditions, values, unroll)
        elif kind == "if":
            condition = substitute(node[1], values)
            self.walk(node[2], conditions + [(part, True) for part in conjuncts(condition)], values, unroll)
            if node[3] is not None:
                self.walk(node[3], conditions + [(condition, False)], values, unroll)
        elif kind == "case":
            selector = strip_parens(substitute(node[1], values))
            matches = []
            for labels, item in node[2]:
                if labels is None:
                    continue
                match = " || ".join(f"{selector} == {strip_parens(substitute(label, values))}"
                                    for label in labels)
                matches.append(match)
                self.walk(item, conditions + [(match, True)], values, unroll)
            for labels, item in node[2]:
                if labels is None:
                    self.walk(item, conditions + [(match, False) for match in matches], values, unroll)
        elif kind == "for":
            _, name, start, relation, end, item = node
            first = evaluate(substitute(start, values), self.params)
            last = evaluate(substitute(end, values), self.params)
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
            if name not in self.module.declared:
                raise ReadError(f"{self.module.path}:{node[3]}: {name} is not declared")
            element = None
            if self.module.arrays.get(name):
                element = first_select(match.group(2))
                if element is None:
                    raise ReadError(f"{self.module.path}:{node[3]}: {name} is written whole, not by element")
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
    """Each register element: name, element, clock port, exact and short conditions."""
    found = []
    for block in module.blocks:
        body, reset = functional_part(module, block)
        exact = Loads(module, params, block)
        exact.walk(body, [], {}, True)
        short = Loads(module, params, block)
        short.walk(body, [], {}, False)
        names = list(dict.fromkeys(list(reset_names(module, params, block)) + list(exact.paths)))
        for name in names:
            paths = exact.paths.get(name, [])
            summary = phrase(simplify([conditions for conditions, _ in short.paths.get(name, [])]))
            # An element picked by a loop index or a constant needs no note.
            selects = sorted({element for _, element in short.paths.get(name, [])
                              if element is not None and element not in short.loops
                              and evaluate(element, params) is None})
            if selects:
                summary += " (element " + ", ".join(selects) + ")"
            array = module.arrays.get(name)
            if not array:
                terms = simplify([conditions for conditions, _ in paths])
                found.append({"name": name, "element": None, "clock": block["clock"],
                              "reset": reset, "condition": expression(terms, reset), "phrase": summary})
                continue
            for element in element_range(array, params, f"{module.path}: {name}"):
                guards = []
                for conditions, select in paths:
                    value = evaluate(select, params)
                    if value is None:
                        guards.append(conditions + [(f"({select}) == {element}", True)])
                    elif value == element:
                        guards.append(conditions)
                terms = simplify(guards)
                found.append({"name": name, "element": element, "clock": block["clock"],
                              "reset": reset, "condition": expression(terms, reset), "phrase": summary})
    return found


def reset_names(module, params, block):
    if block["reset"] is None:
        return []
    body = block["body"]
    while body[0] == "block" and len(body[1]) == 1:
        body = body[1][0]
    walker = Loads(module, params, block)
    walker.walk(body[2], [], {}, False)
    return walker.paths.keys()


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


class Design:
    def __init__(self, modules, top, cells, constraints):
        self.modules = modules
        self.top = top
        self.cells = cells
        self.clock_ports, self.clock_pins, self.cases = constraints
        self.instances = {}     # path -> (module, params, parent path, connections)

    def elaborate(self, path, module, params, parent, connections):
        self.instances[path] = (module, params, parent, connections)
        for child_module, name, overrides, child_connections in module.instances:
            child_path = f"{path}/{name}" if path else name
            if child_module in self.modules:
                child = self.modules[child_module]
                self.elaborate(child_path, child, instance_params(child, overrides, params), path,
                               child_connections)
            else:
                self.instances[child_path] = (child_module, {}, path, child_connections)

    def driver(self, path, net):
        """Follow a net to a top-level port or to the pin of a library cell."""
        for _ in range(100):
            net = strip_parens(net)
            if not re.fullmatch(r"[A-Za-z_]\w*", net):
                raise ReadError(f"{path or self.top.name}: clock net '{net}' is not a plain name")
            module, _, parent, connections = self.instances[path]
            if module.ports.get(net) == "input":
                if path == "":
                    return ("port", net)
                if net not in connections:
                    raise ReadError(f"{path}: input {net} is not connected")
                path, net = parent, connections[net]
                continue
            if net in module.assigns:
                net = module.assigns[net]
                continue
            source = None
            for _, name, _, child_connections in module.instances:
                child_path = f"{path}/{name}" if path else name
                child = self.instances[child_path][0]
                for pin, connected in child_connections.items():
                    if strip_parens(connected) != net:
                        continue
                    if isinstance(child, Module) and child.ports.get(pin) == "output":
                        source = ("module", child_path, pin)
                    elif not isinstance(child, Module) and self.cells.get(child, {}).get(pin) == "output":
                        source = ("cell", child_path, pin)
            if source is None:
                raise ReadError(f"{path or self.top.name}: no driver found for {net}")
            if source[0] == "module":
                path, net = source[1], source[2]
                continue
            return ("pin", source[1], source[2])
        raise ReadError(f"{path}: clock trace of {net} does not end")

    def clock(self, path, net):
        for _ in range(10):
            found = self.driver(path, net)
            if found[0] == "port":
                if found[1] not in self.clock_ports:
                    raise ReadError(f"{path}/{net}: port {found[1]} carries no clock of the constraints")
                return self.clock_ports[found[1]]
            cell_path, pin = found[1], found[2]
            if f"{cell_path}/{pin}" in self.clock_pins:
                return self.clock_pins[f"{cell_path}/{pin}"]
            cell, _, parent, connections = self.instances[cell_path]
            # A clock multiplexer passes the input that the held select picks.
            if {"A0", "A1", "S"} <= set(connections):
                select = self.driver(parent, connections["S"])
                if select[0] != "port" or select[1] not in self.cases:
                    raise ReadError(f"{cell_path}: select of clock multiplexer {cell} is not held by the constraints")
                path, net = parent, connections["A" + self.cases[select[1]]]
                continue
            raise ReadError(f"{cell_path}: clock passes through {cell}, which is not read")
        raise ReadError(f"{path}/{net}: clock trace does not end")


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
    args = parser.parse_args()

    try:
        design_file = json.loads(Path(args.design).read_text())
        modules = {}
        for path in design_file["files"]:
            text = Path(path).read_text()
            for module in Parser(tokenize(text, path), text, path).modules():
                modules[module.name] = module
        top = modules.get(design_file["top"])
        if top is None:
            raise ReadError(f"top module {design_file['top']} is not in the sources")
        design = Design(modules, top, read_cells(args.cells), read_constraints(args.constraints))
        design.elaborate("", top, instance_params(top, {}, {}), None, {})

        # registers, one monitor per element, bound to every instance of the module
        binds = []
        monitors = {}
        instances = []
        for path, (module, params, _, _) in sorted(design.instances.items()):
            if not isinstance(module, Module):
                continue
            found = registers(module, params)
            if module.name in monitors:
                known = [(r["name"], r["element"], r["condition"]) for r in monitors[module.name]]
                if known != [(r["name"], r["element"], r["condition"]) for r in found]:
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
                clocks = {port: design.clock(path, port) for port in sorted({r["clock"] for r in found})}
                instances.append({"path": path, "module": module.name, "clocks": clocks})

        # macro ports by the kit's pin names: P_CLK, P_MEN, P_WEN, P_REN
        macros = []
        bound = set()
        for path, (module, _, parent, connections) in sorted(design.instances.items()):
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
