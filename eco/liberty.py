import gzip
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', re.S)
HEADER = re.compile(r"([A-Za-z_]\w*)\s*\(\s*([^)]*?)\s*\)\s*$")
ATTRIBUTE = re.compile(r'([A-Za-z_]\w*)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;')


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def write_text(path, text):
    if path.endswith(".gz"):
        with open(path, "wb") as raw, gzip.GzipFile(fileobj=raw, mode="wb", mtime=0) as handle:
            handle.write(text.encode())
    else:
        with open(path, "w") as handle:
            handle.write(text)


class Group:
    def __init__(self, kind, name, head, start, end, depth):
        self.kind = kind
        self.name = name
        self.head = head
        self.start = start
        self.end = end
        self.depth = depth
        self.children = []


def parse(text):
    root = Group("root", "", 0, -1, len(text), 0)
    stack = [root]
    last = 0
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token[0] == '"' or token.startswith("/*"):
            continue
        if token == "{":
            segment_start = max(text.rfind(";", last, match.start()), text.rfind("}", last, match.start()),
                                last - 1) + 1
            header = HEADER.search(text, segment_start, match.start())
            kind, name, head = ("", "", match.start())
            if header:
                kind, name, head = header.group(1), header.group(2).strip('"'), header.start()
            group = Group(kind, name, head, match.start(), None, len(stack))
            stack[-1].children.append(group)
            stack.append(group)
        else:
            if len(stack) == 1:
                raise ValueError(f"unbalanced closing brace at offset {match.start()}")
            stack.pop().end = match.end()
        last = match.end()
    if len(stack) != 1:
        raise ValueError("unclosed group at end of file")
    return root


def attributes(text, group):
    pieces = []
    cursor = group.start + 1
    for child in group.children:
        pieces.append(text[cursor:child.head])
        cursor = child.end
    pieces.append(text[cursor:group.end - 1])
    found = {}
    for match in ATTRIBUTE.finditer("".join(pieces)):
        found.setdefault(match.group(1), match.group(2).strip('"'))
    return found


class Cell:
    def __init__(self, text, group):
        self.name = group.name
        self.group = group
        self.attributes = attributes(text, group)
        self.child_kinds = {child.kind for child in group.children}
        self.inputs = []
        self.outputs = []
        self.functions = {}
        for pin in group.children:
            if pin.kind != "pin":
                continue
            values = attributes(text, pin)
            if values.get("direction") == "input":
                self.inputs.append(pin.name)
            elif values.get("direction") in ("output", "inout"):
                self.outputs.append(pin.name)
                self.functions[pin.name] = values.get("function", "")


class Library:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        tree = parse(self.text)
        libraries = [group for group in tree.children if group.kind == "library"]
        if len(libraries) != 1:
            raise ValueError(f"{path}: expected one library group, found {len(libraries)}")
        self.group = libraries[0]
        self.name = self.group.name
        self.cells = [Cell(self.text, group) for group in self.group.children if group.kind == "cell"]

    def without(self, names):
        pieces = []
        cursor = 0
        for cell in self.cells:
            if cell.name not in names:
                continue
            start = self.text.rfind("\n", 0, cell.group.head) + 1
            if self.text[start:cell.group.head].strip():
                start = cell.group.head
            end = cell.group.end
            if self.text.startswith("\n", end):
                end += 1
            pieces.append(self.text[cursor:start])
            cursor = end
        pieces.append(self.text[cursor:])
        return "".join(pieces)
