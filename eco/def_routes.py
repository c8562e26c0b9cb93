# Regular wiring of DEF nets

import re

import odb


class RouteError(Exception):
    pass


# Read the NETS section: name -> {"rule": NDR name or None, "paths": [path, ...]}
# A path is {"layer": name, "taper": default width under a rule, "items": [("point", x, y, ext or None) | ("via", name) | ("rect", dx1, dy1, dx2, dy2)]}.
def read_nets(text, names=None):
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section is None:
        raise RouteError("no NETS section")
    nets = {}
    for statement in section.group(1).split(";"):
        tokens = statement.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        if names is not None and tokens[1] not in names:
            continue
        nets[tokens[1]] = parse_net(tokens)
    return nets


def parse_net(tokens):
    name = tokens[1]
    rule = None
    paths = []
    index = 2
    routing = False
    x = y = None
    while index < len(tokens):
        token = tokens[index]
        if token == "+":
            keyword = tokens[index + 1]
            index += 2
            routing = keyword == "ROUTED"
            if keyword in ("FIXED", "COVER", "SHIELD"):
                raise RouteError(f"net {name}: wiring kind {keyword}")
            if keyword == "NONDEFAULTRULE":
                rule = tokens[index]
                index += 1
            if routing:
                paths.append({"layer": tokens[index], "items": [], "taper": tokens[index + 1] == "TAPER"})
                index += 2 if paths[-1]["taper"] else 1
            continue
        if not routing:
            index += 1
            continue
        if token == "NEW":
            paths.append({"layer": tokens[index + 1], "items": [], "taper": tokens[index + 2] == "TAPER"})
            index += 3 if paths[-1]["taper"] else 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = x if values[0] == "*" else int(values[0])
            y = y if values[1] == "*" else int(values[1])
            paths[-1]["items"].append(("point", x, y, int(values[2]) if len(values) == 3 else None))
            index = close + 1
            continue
        if token == "RECT":
            paths[-1]["items"].append(("rect",) + tuple(int(value) for value in tokens[index + 2:index + 6]))
            index += 7
            continue
        if token in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
            raise RouteError(f"net {name}: {token} in its routing")
        paths[-1]["items"].append(("via", token))
        index += 1
    return {"rule": rule, "paths": paths}


def find_via(tech, block, name):
    via = tech.findVia(name)
    if via is None:
        via = block.findVia(name)
    if via is None:
        raise RouteError(f"unknown via {name}")
    return via


# Width of a regular wire on a layer, under the net's non-default rule if it has one
def wire_width(tech, block, layer, rule):
    if rule is not None:
        ndr = block.findNonDefaultRule(rule) or tech.findNonDefaultRule(rule)
        if ndr is None:
            raise RouteError(f"unknown non-default rule {rule}")
        layer_rule = ndr.getLayerRule(layer)
        if layer_rule is not None:
            return layer_rule.getWidth()
    return layer.getWidth()


# The other metal layer of a via, seen from the layer that a path is on
def via_other_layer(via, layer):
    bottom, top = via.getBottomLayer(), via.getTopLayer()
    if layer.getName() == bottom.getName():
        return top
    if layer.getName() == top.getName():
        return bottom
    raise RouteError(f"via {via.getName()} does not touch {layer.getName()}")


# Shapes of one path: ("box", layer, x0, y0, x1, y1) and ("via", via, x, y)
def path_shapes(path, tech, block, rule):
    layer = tech.findLayer(path["layer"])
    if layer is None:
        raise RouteError(f"unknown layer {path['layer']}")
    shapes = []
    last = None
    for item in path["items"]:
        if item[0] == "point":
            _, x, y, ext = item
            if last is not None:
                width = wire_width(tech, block, layer, None if path["taper"] else rule)
                half = width // 2
                x0, y0, ext0 = last
                first_ext = half if ext0 is None else ext0
                second_ext = half if ext is None else ext
                if y0 == y:
                    left, right = (x0, x) if x0 <= x else (x, x0)
                    left_ext, right_ext = (first_ext, second_ext) if x0 <= x else (second_ext, first_ext)
                    shapes.append(("box", layer, left - left_ext, y - half, right + right_ext, y + half))
                elif x0 == x:
                    low, high = (y0, y) if y0 <= y else (y, y0)
                    low_ext, high_ext = (first_ext, second_ext) if y0 <= y else (second_ext, first_ext)
                    shapes.append(("box", layer, x - half, low - low_ext, x + half, high + high_ext))
                else:
                    raise RouteError(f"diagonal segment on {layer.getName()}")
            last = (x, y, ext)
        elif item[0] == "via":
            via = find_via(tech, block, item[1])
            shapes.append(("via", via, last[0], last[1]))
            layer = via_other_layer(via, layer)
        else:
            _, dx0, dy0, dx1, dy1 = item
            shapes.append(("box", layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1))
    return shapes


# Encode an entry's paths as the net's wire
def encode(net, entry, tech, block):
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    points = 0
    for path in entry["paths"]:
        layer = tech.findLayer(path["layer"])
        if layer is None:
            raise RouteError(f"unknown layer {path['layer']}")
        if entry["rule"] is not None:
            raise RouteError(f"net {net.getName()}: non-default rule {entry['rule']}, which this splice does not carry")
        encoder.newPath(layer, "ROUTED")
        for item in path["items"]:
            if item[0] == "point":
                _, x, y, ext = item
                if ext is None:
                    encoder.addPoint(x, y)
                else:
                    encoder.addPoint(x, y, ext)
                points += 1
            elif item[0] == "via":
                via = tech.findVia(item[1])
                if via is not None:
                    encoder.addTechVia(via)
                else:
                    encoder.addVia(find_via(tech, block, item[1]))
            else:
                encoder.addRect(*item[1:])
    encoder.end()
    return points
