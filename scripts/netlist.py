import re
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|[(){}\[\],;.:=]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []  # (cell, name, {pin: [bits]})
        self.aliases = []


def strip(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(int(width), "0")[-int(width):]
    return [f"1'b{b}" for b in bits]


class Parser:
    def __init__(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.tokens[self.position]
        if expected is not None and token != expected:
            raise ValueError(f"expected {expected}, found {token} at token {self.position}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = strip(token)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first > last else 1
                return [f"{name}[{i}]" for i in range(first, last + step, step)]
            self.take("]")
            return [f"{name}[{first}]"]
        if name in module.widths:
            msb, lsb = module.widths[name]
            step = -1 if msb > lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def module(self):
        module = Module(strip(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(strip(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                width = self.range() if self.peek() == "[" else None
                while True:
                    name = strip(self.take())
                    if width:
                        module.widths[name] = width
                    if token != "wire":
                        module.directions[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.aliases += list(zip(left, right))
            else:
                cell = strip(token)
                name = strip(self.take())
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = strip(self.take())
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((cell, name, pins))

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found


def read_modules(path):
    return Parser(Path(path).read_text()).modules()


def pin_bits(module, port):
    if port in module.widths:
        msb, lsb = module.widths[port]
        step = -1 if msb > lsb else 1
        return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]
    return [port]
