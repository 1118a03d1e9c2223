import re

KEYWORDS = {"wire", "reg", "supply0", "supply1", "tri", "parameter", "localparam"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return re.sub(r"\s+", "", text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.aliases = []

    # bits of a connection expression, most significant first
    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in split_top(expression[1:-1]):
                result += self.bits(part)
            return result
        constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", expression)
        if constant:
            digits = constant.group(2).replace("_", "").rjust(int(constant.group(1)), "0")
            return [f"1'b{digit}" for digit in digits]
        if expression.startswith("\\"):
            return [net_name(expression)]
        part = re.fullmatch(r"([\w$]+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", expression)
        if part:
            high, low = int(part.group(2)), int(part.group(3))
            step = -1 if high >= low else 1
            return [f"{part.group(1)}[{i}]" for i in range(high, low + step, step)]
        name = net_name(expression)
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]


def split_top(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current)
    return parts


def strip_comments(text):
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S)


# Statements are split on semicolons, which never occur inside escaped names of these netlists.
def read(path, modules=None):
    modules = {} if modules is None else modules
    text = strip_comments(open(path).read())
    found = False
    for match in re.finditer(r"\bmodule\s+([^\s(;#]+)([^;]*);(.*?)\bendmodule\b", text, flags=re.S):
        found = True
        module = Module(match.group(1))
        if module.name in modules:
            raise ValueError(f"{path}: module {module.name} defined twice")
        module.ports = [net_name(port) for port in re.sub(r"[()]", "", match.group(2)).split(",") if port.strip()]
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split()
            head = words[0]
            if head in ("input", "output", "inout") or head in KEYWORDS:
                declaration = re.fullmatch(r"(\w+)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, flags=re.S)
                names = [net_name(name) for name in declaration.group(4).split(",") if name.strip()]
                for name in names:
                    if declaration.group(2) is not None:
                        module.widths[name] = (int(declaration.group(2)), int(declaration.group(3)))
                    if head in ("input", "output", "inout"):
                        module.directions[name] = head
                continue
            if head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                left_bits = module.bits(left)
                right_bits = module.bits(right)
                if len(left_bits) != len(right_bits):
                    raise ValueError(f"{path}: assign of unequal widths: {statement[:80]}")
                module.aliases += list(zip(left_bits, right_bits))
                continue
            instance = re.fullmatch(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)", statement, flags=re.S)
            if not instance:
                raise ValueError(f"{path}: unparsed statement in {module.name}: {statement[:80]}")
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", instance.group(3)):
                pins[pin.group(1)] = pin.group(2)
            module.instances.append((instance.group(1), net_name(instance.group(2)), pins))
        modules[module.name] = module
    if not found:
        raise ValueError(f"{path}: no module found")
    return modules
