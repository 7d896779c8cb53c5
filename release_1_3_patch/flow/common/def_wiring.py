"""Routing of single nets in a DEF written by OpenROAD: read, prune and splice."""

import re

ELEMENT = re.compile(r"^\s*(?:\+ ROUTED|NEW)\s+(.*?)\s*(;)?\s*$")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
VIA_LAYERS = re.compile(r"^VIA(\d)(\d)$")


def net_sections(text):
    """Start and end offsets of the NETS section's entries, by net name."""
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    entries = {}
    body_start = text.index("\n", start + 1) + 1
    positions = [m.start() for m in re.finditer(r"^    - ", text[body_start:end], re.M)]
    positions = [body_start + p for p in positions] + [end + 1]
    for first, last in zip(positions, positions[1:]):
        name = text[first + 6:text.index(" ", first + 6)]
        entries[name] = (first, last)
    return entries


class Element:
    """One routing element: a segment, a via or a patch, with its DEF text."""

    def __init__(self, text):
        self.text = text
        body = text
        taper = False
        layer, rest = body.split(None, 1)
        if rest.startswith("TAPER"):
            taper = True
            rest = rest[len("TAPER"):].strip()
        self.layer = layer
        self.taper = taper
        points = []
        last = None
        for match in POINT.finditer(rest.split("RECT")[0]):
            x, y = match.group(1), match.group(2)
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
            last = (x, y)
        self.points = points
        tail = POINT.sub("", rest.split("RECT")[0]).split()
        self.via = tail[0] if tail else None
        self.rect = "RECT" in rest

    def ports(self):
        """(layer, x, y) where the element can join another or a pin."""
        if self.via:
            match = VIA_LAYERS.match(self.via)
            if not match:
                raise ValueError(f"unknown via {self.via}")
            lower, upper = f"M{match.group(1)}", f"M{match.group(2)}"
            return [(lower,) + self.points[0], (upper,) + self.points[0]]
        return [(self.layer,) + point for point in self.points]

    def covers(self, port):
        """A port on this segment's centre line, ends included."""
        layer, x, y = port
        if self.via or self.rect or layer != self.layer or len(self.points) != 2:
            return False
        (x1, y1), (x2, y2) = self.points
        return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)

    def layers(self):
        if self.via:
            match = VIA_LAYERS.match(self.via)
            return {f"M{match.group(1)}", f"V{match.group(1)}", f"M{match.group(2)}"}
        return {self.layer}

    def length(self):
        if self.via or self.rect or len(self.points) != 2:
            return 0
        (x1, y1), (x2, y2) = self.points
        return abs(x2 - x1) + abs(y2 - y1)


def parse_entry(entry):
    """Header lines and routing elements of one net entry."""
    lines = entry.rstrip("\n").split("\n")
    header = []
    elements = []
    for line in lines:
        match = ELEMENT.match(line)
        if match:
            elements.append(Element(match.group(1)))
        else:
            header.append(line)
    if header and header[-1].rstrip().endswith(";") and not elements:
        header[-1] = header[-1].rstrip()[:-1].rstrip()
    return header, elements


def format_entry(header, elements):
    lines = list(header)
    for index, element in enumerate(elements):
        prefix = "      + ROUTED " if index == 0 else "      NEW "
        lines.append(prefix + element.text)
    lines[-1] = lines[-1].rstrip() + " ;"
    return "\n".join(lines) + "\n"


def inside(port, shapes):
    layer, x, y = port
    return any(shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]
               for shape in shapes)


def graph(elements):
    """Edges between ports: a segment is split at every port that lies on it, a via joins its
    two layers, and a patch hangs on its one port."""
    ports = set()
    for element in elements:
        ports.update(element.ports())
    edges = []
    for index, element in enumerate(elements):
        if element.via:
            edges.append((index, element.ports()[0], element.ports()[1]))
        elif element.rect or len(element.points) != 2:
            edges.append((index, element.ports()[0], None))
        else:
            stops = sorted((port for port in ports if element.covers(port)),
                           key=lambda port: (port[1], port[2]))
            for first, second in zip(stops, stops[1:]):
                edges.append((index, first, second))
    return edges


def prune(elements, removed_shapes, kept_shapes):
    """Drops the wiring that only led to removed pins. From the ports on a removed pin, a port
    that is on no kept pin and ends one live edge loses that edge, and so on back to a branch
    point or a kept pin. An element goes once all its edges have gone."""
    edges = graph(elements)
    at = {}
    for number, (_, first, second) in enumerate(edges):
        at.setdefault(first, set()).add(number)
        if second is not None:
            at.setdefault(second, set()).add(number)
    alive = set(range(len(edges)))
    queue = [port for port in at if inside(port, removed_shapes)]
    while queue:
        port = queue.pop()
        if inside(port, kept_shapes):
            continue
        live = [number for number in at[port] & alive if edges[number][2] is not None]
        if len(live) > 1:
            continue
        for number in at[port] & alive:
            alive.discard(number)
            _, first, second = edges[number]
            for other in (first, second):
                if other is not None and other != port:
                    queue.append(other)
    # A patch whose port has no live wire left goes with it.
    for number in list(alive):
        index, first, second = edges[number]
        if second is None and not any(edges[other][2] is not None for other in at[first] & alive):
            alive.discard(number)
    live_elements = {edges[number][0] for number in alive}
    kept = [element for index, element in enumerate(elements) if index in live_elements]
    dropped = [element for index, element in enumerate(elements) if index not in live_elements]
    return kept, dropped


def pieces(elements, shapes):
    """Connected pieces of wiring and pin shapes: ports join along edges, a port joins a shape
    that it lies in, and shapes that overlap on one layer join. Returns the number of pieces
    that hold a shape, and the number of wiring pieces that hold none."""
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def join(a, b):
        parent[find(a)] = find(b)

    ports = set()
    for _, first, second in graph(elements):
        ports.add(first)
        find(first)
        if second is not None:
            ports.add(second)
            join(first, second)
    for index, shape in enumerate(shapes):
        find(("shape", index))
        for port in ports:
            if inside(port, [shape]):
                join(port, ("shape", index))
        for other in range(index):
            a, b = shape, shapes[other]
            if a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]:
                join(("shape", index), ("shape", other))
    with_shape = {find(("shape", index)) for index in range(len(shapes))}
    bare = {find(port) for port in ports} - with_shape
    return len(with_shape), len(bare)
