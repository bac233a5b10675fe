#!/usr/bin/env python3
# Base layer XOR of two GDS files

import argparse
import hashlib
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

TEXT_BOX = 1  # dbu, half size of the box that stands for a text
PASSED, DIFFERS, ERROR = 0, 1, 2


class Failure(Exception):
    pass


def say(text):
    print(f"base-xor: {text}", flush=True)


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


# Kit layers

def kit_files(technology):
    tree = ElementTree.parse(technology)
    properties = tree.findtext("layer-properties_file")
    layer_map = tree.findtext("reader-options/lefdef/map-file") or tree.findtext(".//lefdef/map-file")
    if not properties or not layer_map:
        raise Failure(f"{technology} names no layer properties file or no LEF/DEF layer map")
    folder = Path(technology).parent
    return folder / properties.strip(), folder / layer_map.strip()


def layer_names(properties):
    names = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source, name = entry.findtext("source"), entry.findtext("name")
        if not source or not name or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].strip().split("/")
        names[(int(layer), int(datatype))] = name.strip()
    if not names:
        raise Failure(f"{properties} holds no named layer")
    return names


# Metal and via layer numbers of the LEF/DEF map, with their mask names
def routing_layers(layer_map):
    purposes, numbers = {}, {}
    for line in Path(layer_map).read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or line.startswith("#") or not fields[2].isdigit():
            continue
        name, kinds, layer = fields[0], set(fields[1].split(",")), int(fields[2])
        purposes.setdefault(name, set()).update(kinds)
        numbers.setdefault(name, set()).add(layer)
    metals, vias = {}, {}
    for name, kinds in purposes.items():
        if "NET" in kinds:
            target = metals
        elif "VIA" in kinds:
            target = vias
        else:
            continue
        for layer in numbers[name]:
            target[layer] = name
    if not metals or not vias:
        raise Failure(f"{layer_map} gives no metal or no via layer")
    return metals, vias


def classify(key, names, metals, vias):
    if key not in names:
        return None, None
    if key[0] in metals:
        return "metal", metals[key[0]]
    if key[0] in vias:
        return "via", vias[key[0]]
    return "base", names[key].split(".")[0]


# Layouts

def read_layout(path, top_name):
    if not Path(path).is_file():
        raise Failure(f"{path} does not exist")
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{path} has no cell {top_name}")
    others = [cell.name for cell in layout.top_cells() if cell.name != top_name]
    if others:
        say(f"{Path(path).name}: other top cells left out: {' '.join(sorted(others))}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.begin_shapes_rec(index).at_end():
            layers[(info.layer, info.datatype)] = index
    return layout, top, layers


def shapes(layout, top, index, store):
    if index is None:
        return db.Region(), db.Region()
    polygons = db.Region(top.begin_shapes_rec(index), store)
    texts = db.Texts(top.begin_shapes_rec(index), store).polygons(TEXT_BOX, "text")
    return polygons, texts


def compare(base, changed, key, store):
    base_polygons, base_texts = shapes(base[0], base[1], base[2].get(key), store)
    new_polygons, new_texts = shapes(changed[0], changed[1], changed[2].get(key), store)
    difference = base_polygons ^ new_polygons
    constraint = db.Region.SamePropertiesConstraint
    texts = base_texts.not_(new_texts, constraint).count() + new_texts.not_(base_texts, constraint).count()
    return {
        "count_base": base_polygons.count(),
        "count_changed": new_polygons.count(),
        "texts_base": base_texts.count(),
        "texts_changed": new_texts.count(),
        "area": difference.area() * base[0].dbu ** 2,
        "polygons": difference.count(),
        "texts": texts,
        "where": difference.bbox().to_dtype(base[0].dbu) if not difference.is_empty() else None,
    }


# Table

COLUMNS = ("layer", "name", "class", "polygons base", "polygons changed", "texts base", "texts changed", "xor um2",
           "xor polygons", "texts differing", "verdict")


def table(rows):
    cells = [COLUMNS] + [tuple(str(value) for value in row) for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(COLUMNS))]
    lines = ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def main():
    parser = argparse.ArgumentParser(description="XOR every layer of two GDS files, whose base layers must not differ")
    parser.add_argument("base", help="GDS of the base release")
    parser.add_argument("changed", help="GDS of the changed layout")
    parser.add_argument("--top", required=True, help="top cell of the base GDS, and of the changed one unless given")
    parser.add_argument("--changed-top", help="top cell of the changed GDS")
    parser.add_argument("--technology", help="KLayout technology file of the kit (default: the one under $PDK_ROOT)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", type=Path, help="file for the per-layer table")
    args = parser.parse_args()
    start = time.time()

    # Read the kit's layer names and its metal and via layers
    technology = args.technology
    if not technology:
        if not os.environ.get("PDK_ROOT"):
            raise Failure("PDK_ROOT is not set and no --technology is given")
        technology = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt"
    properties, layer_map = kit_files(technology)
    names = layer_names(properties)
    metals, vias = routing_layers(layer_map)
    say(f"kit layers from {properties.name} and {layer_map.name}: {len(names)} named layer/datatypes, "
        f"metal layers {' '.join(str(layer) for layer in sorted(metals))}, via layers {' '.join(str(layer) for layer in sorted(vias))}")

    # Read both files
    changed_top = args.changed_top or args.top
    files = {}
    for role, path, top in (("base", args.base, args.top), ("changed", args.changed, changed_top)):
        say(f"reading the {role} GDS {path} (top cell {top})")
        files[role] = read_layout(path, top)
        files[role] = files[role] + (checksum(path),)
        say(f"{role}: sha256 {files[role][3]}, {len(files[role][2])} layers with shapes under {top}")
    if abs(files["base"][0].dbu - files["changed"][0].dbu) > 1e-12:
        raise Failure(f"database units differ: {files['base'][0].dbu} and {files['changed'][0].dbu}")
    say(f"read in {time.time() - start:.1f} s")

    # XOR each layer in deep mode
    store = db.DeepShapeStore()
    store.threads = args.threads
    rows, failures, masks = [], [], {}
    for key in sorted(set(files["base"][2]) | set(files["changed"][2])):
        kind, mask = classify(key, names, metals, vias)
        label = f"{key[0]}/{key[1]}"
        name = names.get(key, "-")
        if kind is None:
            rows.append((label, name, "unknown", "-", "-", "-", "-", "-", "-", "-", "UNCLASSIFIED"))
            failures.append(f"{label} is no layer of the kit")
            continue
        layer_start = time.time()
        result = compare(files["base"], files["changed"], key, store)
        missing = [role for role in ("base", "changed") if key not in files[role][2]]
        differs = result["polygons"] > 0 or result["texts"] > 0
        if missing:
            verdict = f"MISSING in {missing[0]}"
            failures.append(f"{label} ({name}) is missing in the {missing[0]} GDS")
        elif differs and kind == "base":
            verdict = "DIFFERS"
            where = f", within {result['where']}" if result["where"] else ""
            failures.append(f"base layer {label} ({name}) differs by {result['area']:.6f} um2 in {result['polygons']} polygons "
                            f"and {result['texts']} texts{where}")
        elif differs:
            verdict = "changed"
        else:
            verdict = "same"
        if differs and kind != "base":
            masks.setdefault(mask, []).append(label)
        rows.append((label, name, kind, result["count_base"], result["count_changed"], result["texts_base"],
                     result["texts_changed"], f"{result['area']:.6f}", result["polygons"], result["texts"], verdict))
        say(f"{label} {name} ({kind}): {result['area']:.6f} um2 in {result['polygons']} polygons, "
            f"{result['texts']} texts differing, {verdict} ({time.time() - layer_start:.1f} s)")

    # Report
    elapsed = time.time() - start
    lines = table(rows)
    changed_masks = ", ".join(f"{mask} ({' '.join(labels)})" for mask, labels in masks.items()) or "none"
    summary = [f"metal and via masks that differ: {changed_masks}"]
    summary += [f"FAIL: {failure}" for failure in failures]
    verdict = "FAIL" if failures else "PASS"
    summary.append(f"{verdict}, {len(rows)} layers compared in {elapsed:.1f} s on {args.threads} threads")
    print("\n".join(lines), flush=True)
    for line in summary:
        say(line)
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        heading = [f"base     {args.base} (top {args.top}, sha256 {files['base'][3]})",
                   f"changed  {args.changed} (top {changed_top}, sha256 {files['changed'][3]})", ""]
        args.report.write_text("\n".join(heading + lines + [""] + summary) + "\n")
        say(f"table in {args.report}")
    return DIFFERS if failures else PASSED


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        say(f"ERROR: {failure}")
    except Exception as error:
        say(f"ERROR: {type(error).__name__}: {error}")
    sys.exit(ERROR)
