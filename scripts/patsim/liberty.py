# Liberty reader

import re


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def name(self):
        return self.args[0] if self.args else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def get(self, attribute, default=None):
        return self.attributes.get(attribute, default)


TOKEN = re.compile(r'''
    (?P<space>\s+|\\\n) |
    (?P<comment>/\*.*?\*/|//[^\n]*) |
    (?P<string>"(?:[^"\\]|\\.|\\\n)*") |
    (?P<punct>[(){}:;,]) |
    (?P<word>[^\s(){}:;,"]+)
''', re.VERBOSE | re.DOTALL)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"unreadable Liberty text at line {line}")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "string":
            value = value[1:-1].replace("\\\n", "")
        yield kind, value


def parse(text):
    stream = list(tokens(text))
    root = Group("root", [])
    stack = [root]
    i = 0

    # Read statements: "name : value ;", "name (args) ;" or "name (args) {"
    while i < len(stream):
        kind, value = stream[i]
        if value == "}" and kind == "punct":
            stack.pop()
            if not stack:
                raise ValueError("unbalanced '}' in Liberty text")
            i += 1
            continue
        if value == ";" and kind == "punct":
            i += 1
            continue
        name = value
        if i + 1 >= len(stream):
            raise ValueError(f"Liberty text ends after '{name}'")
        _, following = stream[i + 1]
        if following == ":":
            # Take one token as the value, since some libraries leave out the semicolon
            if i + 2 >= len(stream) or stream[i + 2][0] == "punct":
                raise ValueError(f"no value for attribute '{name}' in Liberty text")
            stack[-1].attributes[name] = stream[i + 2][1]
            i += 3
            continue
        if following != "(":
            raise ValueError(f"unexpected '{following}' after '{name}' in Liberty text")
        args = []
        current = []
        i += 2
        while stream[i] != ("punct", ")"):
            if stream[i] == ("punct", ","):
                args.append(" ".join(current))
                current = []
            else:
                current.append(stream[i][1])
            i += 1
        if current or args:
            args.append(" ".join(current))
        i += 1
        if i < len(stream) and stream[i] == ("punct", "{"):
            group = Group(name, args)
            stack[-1].groups.append(group)
            stack.append(group)
            i += 1
        else:
            stack[-1].attributes.setdefault(name, args)
    if len(stack) != 1:
        raise ValueError("Liberty text ends inside a group")
    return root


def read(path):
    with open(path) as handle:
        return parse(handle.read())


def cells(root):
    found = {}
    for library in root.children("library"):
        for cell in library.children("cell"):
            found[cell.name()] = cell
    return found


def bus_types(root):
    widths = {}
    for library in root.children("library"):
        for group in library.children("type"):
            bit_from = int(group.get("bit_from", "0"))
            bit_to = int(group.get("bit_to", "0"))
            widths[group.name()] = (bit_from, bit_to)
    return widths
