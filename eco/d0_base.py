#!/usr/bin/env python3
# ----------------------------------------------------------------
# d0_base.py  Digests of D0's released DEF and base layers
# ----------------------------------------------------------------
"""Usage: d0_base.py --def FINAL.def --gds FINAL.gds --lyt TECH.lyt --write FILE [--def-sha256 DIGEST]
          d0_base.py --def FINAL.def --gds FINAL.gds --lyt TECH.lyt --check FILE

A base layer is every GDS layer below V1, that is every layer number but
those of V1 and the metals and vias above it in the kit's stack.
"""

import argparse
import hashlib
import os
import re
import sys
import tomllib
import xml.etree.ElementTree as ElementTree

import klayout.db as db


# ================================================================
# Kit layer names and stack
# ================================================================
class Kit:
    """Layer names and the metal stack of the KLayout technology file
    that the GDS merge reads."""

    def __init__(self, lyt):
        root = ElementTree.parse(lyt).getroot()
        self.names = {}

        # Names of the cells' own layers
        properties = root.findtext("layer-properties_file")
        if properties:
            for entry in ElementTree.parse(os.path.join(os.path.dirname(lyt), properties)).getroot().iter("properties"):
                source = (entry.findtext("source") or "").split("@")[0]
                name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
                if re.fullmatch(r"\d+/\d+", source) and name:
                    self.names[source] = name

        # The DEF's layers, as the merge maps them
        mapping = root.findtext("reader-options/lefdef/layer-map") or ""
        for name, source in re.findall(r"'([^':]+?)\s*:\s*(\d+/\d+)'", mapping):
            self.names[source] = name

        # Stack from M1 up, by the connections conductor, via, conductor
        numbers = dict(re.findall(r"^\s*(\w+)\s*=\s*'(\d+)/\d+'\s*$", "\n".join(
            symbol.text or "" for symbol in root.iter("symbols")), re.M))
        above = {}
        for connection in root.iter("connection"):
            parts = [part.strip() for part in (connection.text or "").split(",")]
            if len(parts) == 3:
                above[parts[0]] = parts[1:]
        self.stack = ["M1"]
        while self.stack[-1] in above and above[self.stack[-1]][1] not in self.stack:
            self.stack += above[self.stack[-1]]
        for name in ("M1", "V1", "M4"):
            if name not in self.stack or name not in numbers:
                sys.exit("%s: %s has no %s in its connections and symbols" % (os.path.basename(sys.argv[0]), lyt, name))
        self.layer_numbers = {name: int(numbers[name]) for name in self.stack if name in numbers}
        self.upper = {self.layer_numbers[name] for name in self.stack[1:] if name in self.layer_numbers}

    def name(self, key):
        return self.names.get("%d/%d" % key, "unnamed")

    def is_base(self, key):
        return key[0] not in self.upper

    def within(self, key, first, last):
        names = self.stack[self.stack.index(first):self.stack.index(last) + 1]
        return key[0] in {self.layer_numbers[name] for name in names if name in self.layer_numbers}


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        sys.exit("%s: %s has %d top cells" % (os.path.basename(sys.argv[0]), path, len(layout.top_cells())))
    return layout


def layers_in_use(layout):
    """Layer/datatype to layer index, for every layer with a shape."""
    found = {}
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            info = layout.get_info(index)
            found[(info.layer, info.datatype)] = index
    return found


# ================================================================
# Digests
# ================================================================
def sha256(text):
    return hashlib.sha256(text.encode()).hexdigest()


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Properties (net and instance names) are left out: no mask carries them,
# and the DEF digest covers the names.
def shape_text(shape):
    if shape.is_box():
        return "box " + str(shape.box)
    if shape.is_path():
        return "path " + str(shape.path)
    if shape.is_polygon() or shape.is_simple_polygon():
        return "polygon " + str(shape.polygon)
    if shape.is_text():
        return "text " + str(shape.text)
    sys.exit("d0_base.py: no digest for the shape %s" % shape)


def placements(layout):
    """Per parent cell and child: digest of the child's sorted placements."""
    found = {}
    for cell in layout.each_cell():
        groups = {}
        for instance in cell.each_inst():
            text = str(instance.cplx_trans)
            if instance.is_regular_array():
                text += " %s %s %d %d" % (instance.a, instance.b, instance.na, instance.nb)
            groups.setdefault(instance.cell_index, []).append(text)
        found[cell.cell_index()] = {child: sha256("\n".join(sorted(texts))) for child, texts in groups.items()}
    return found


# A layer's digest is taken over the hierarchy rather than the flattened
# polygons, because flattening every base layer of 191,000 cells takes
# minutes. A cell's digest holds its name, its sorted shapes on the layer
# and the digests of its children with their sorted placements, so that
# neither the order of the GDS records nor its timestamps enter, while a
# moved shape or instance does. Cells with nothing on the layer drop out.
def layer_digest(layout, index, placed):
    digests = {}
    for cell_index in layout.each_cell_bottom_up():
        cell = layout.cell(cell_index)
        shapes = sorted(shape_text(shape) for shape in cell.shapes(index).each())
        children = sorted("%s %s" % (digests[child], placement)
                          for child, placement in placed[cell_index].items() if child in digests)
        if shapes or children:
            digests[cell_index] = sha256("\n".join([cell.name] + shapes + ["instances"] + children))
    return digests.get(layout.top_cell().cell_index())


def base_digests(kit, layout):
    placed = placements(layout)
    return {key: (kit.name(key), layer_digest(layout, index, placed))
            for key, index in sorted(layers_in_use(layout).items()) if kit.is_base(key)}


# ================================================================
# Digest file
# ================================================================
def write(path, args, def_digest, layout, layers):
    lines = ["# Generated by eco/d0_base.py --write from D0's final DEF and GDS; do not edit, run the generator again.",
             "",
             "[def]",
             'file   = "%s"' % args.def_file,
             'sha256 = "%s"' % def_digest,
             "",
             "[gds]",
             'file = "%s"' % args.gds,
             'top  = "%s"' % layout.top_cell().name,
             "dbu  = %s" % repr(layout.dbu),
             "",
             "# Base layers: layer/datatype, kit name and digest",
             "[layers]"]
    width = max(len('"%d/%d"' % key) for key in layers)
    for key, (name, digest) in layers.items():
        lines.append('%-*s = { name = "%s", sha256 = "%s" }' % (width, '"%d/%d"' % key, name, digest))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def check(path, def_digest, layout, layers):
    with open(path, "rb") as handle:
        released = tomllib.load(handle)
    wanted = {tuple(int(part) for part in key.split("/")): entry for key, entry in released["layers"].items()}
    failures = []

    if def_digest != released["def"]["sha256"]:
        failures.append("DEF digest differs: %s, released %s" % (def_digest, released["def"]["sha256"]))
    if layout.top_cell().name != released["gds"]["top"]:
        failures.append("top cell %s, released %s" % (layout.top_cell().name, released["gds"]["top"]))
    if layout.dbu != released["gds"]["dbu"]:
        failures.append("database unit %s, released %s" % (layout.dbu, released["gds"]["dbu"]))

    for key in sorted(set(wanted) | set(layers)):
        label = "%d/%d (%s)" % (key[0], key[1], (wanted.get(key) or {}).get("name") or layers[key][0])
        if key not in layers:
            failures.append("base layer %s is missing" % label)
        elif key not in wanted:
            failures.append("base layer %s is extra" % label)
        elif layers[key][1] != wanted[key]["sha256"]:
            failures.append("base layer %s digest differs" % label)

    for failure in failures:
        print("d0_base.py: %s" % failure)
    if failures:
        sys.exit("d0_base.py: the layout differs from %s in %d items" % (path, len(failures)))
    print("d0_base.py: DEF and %d base layers equal to %s" % (len(layers), path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True)
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write")
    action.add_argument("--check")
    parser.add_argument("--def-sha256", help="with --write, the DEF digest the layout must have")
    args = parser.parse_args()

    for path in (args.def_file, args.gds, args.lyt) + ((args.check,) if args.check else ()):
        if not os.path.isfile(path):
            sys.exit("d0_base.py: no file %s" % path)

    kit = Kit(args.lyt)
    def_digest = file_digest(args.def_file)
    if args.write and args.def_sha256 and def_digest != args.def_sha256:
        sys.exit("d0_base.py: %s has digest %s, not the released %s" % (args.def_file, def_digest, args.def_sha256))
    layout = read_gds(args.gds)
    layers = base_digests(kit, layout)
    if not layers:
        sys.exit("d0_base.py: no base layer in %s" % args.gds)

    if args.write:
        write(args.write, args, def_digest, layout, layers)
        print("d0_base.py: wrote %s, DEF and %d base layers" % (args.write, len(layers)))
    else:
        check(args.check, def_digest, layout, layers)


if __name__ == "__main__":
    main()
