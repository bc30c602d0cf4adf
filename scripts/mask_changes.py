#!/usr/bin/env python3
import argparse
import re
import collections
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) != 4 or words[0].startswith("#"):
                continue
            # a layer that carries nets or vias anywhere in the map is drawn, whatever its first line says
            purposes = words[1].split(",")
            key = (int(words[2]), int(words[3]))
            if "NET" in purposes or "VIA" in purposes:
                names[key] = f"{words[0]} drawing"
            elif key not in names:
                names[key] = f"{words[0]} {'pin' if 'PIN' in purposes else purposes[0].lower()}"
    return names


def kit_layer_names(path, names):
    """Names from the kit's KLayout layer properties for the layers that the flow's map leaves out, such as
    the front-end layers of the cells."""
    with open(path) as stream:
        text = stream.read()
    for layer, purpose, number, datatype in re.findall(
            r"<name>(\w+)\.(\w+)</name>\s*<source>(\d+)/(\d+)(?:@\d+)?</source>", text):
        names.setdefault((int(number), int(datatype)), f"{layer} {purpose}")
    return names


def top_cell(layout, name):
    cell = layout.cell(name)
    if cell is None:
        raise ValueError(f"no cell {name}")
    return cell


def instance_keys(cell):
    keys = collections.Counter()
    boxes = {}
    for instance in cell.each_inst():
        key = (instance.cell.name, str(instance.dcplx_trans), str(instance.cell_inst.a), str(instance.cell_inst.b),
               instance.cell_inst.na, instance.cell_inst.nb)
        keys[key] += 1
        boxes.setdefault(key, instance.bbox())
    return keys, boxes


def texts(cell, layer):
    found = collections.Counter()
    if layer is None:
        return found
    for shape in cell.shapes(layer).each():
        if shape.is_text():
            found[(shape.text_string, str(shape.text_trans))] += 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True, help="the flow's layer map, for the layers' names")
    parser.add_argument("--layer-properties", required=True,
                        help="the kit's KLayout layer properties, for the names of layers that the map lacks")
    rule = parser.add_mutually_exclusive_group(required=True)
    rule.add_argument("--allow", nargs="+", help="drawing layers that may change, by name; no other may")
    rule.add_argument("--hold", nargs="+", help="drawing layers that must not change, by name; any other may")
    arguments = parser.parse_args()

    names = kit_layer_names(arguments.layer_properties, layer_names(arguments.map))
    old, new = db.Layout(), db.Layout()
    old.read(arguments.old)
    new.read(arguments.new)
    if abs(old.dbu - new.dbu) > 1e-12:
        raise ValueError("the two GDS files have different database units")
    old_top, new_top = top_cell(old, arguments.top), top_cell(new, arguments.top)

    # cells below the top must be the same
    old_cells = {cell.name: cell for cell in old.each_cell() if cell.cell_index() != old_top.cell_index()}
    new_cells = {cell.name: cell for cell in new.each_cell() if cell.cell_index() != new_top.cell_index()}
    added_cells = sorted(set(new_cells) - set(old_cells))
    removed_cells = sorted(set(old_cells) - set(new_cells))
    changed_cells = []
    infos = {(info.layer, info.datatype) for layout in (old, new) for info in
             (layout.get_info(index) for index in layout.layer_indexes())}
    for name in sorted(set(old_cells) & set(new_cells)):
        for layer, datatype in infos:
            index_old = old.find_layer(layer, datatype)
            index_new = new.find_layer(layer, datatype)
            count_old = old_cells[name].shapes(index_old).size() if index_old is not None else 0
            count_new = new_cells[name].shapes(index_new).size() if index_new is not None else 0
            if count_old != count_new:
                changed_cells.append(name)
                break

    # windows round every change in the top cell
    windows = db.Region()
    old_keys, old_boxes = instance_keys(old_top)
    new_keys, new_boxes = instance_keys(new_top)
    instances_added = new_keys - old_keys
    instances_removed = old_keys - new_keys
    for key in instances_added:
        windows.insert(new_boxes[key])
    for key in instances_removed:
        windows.insert(old_boxes[key])
    label_changes = []
    for layer, datatype in sorted(infos):
        index_old = old.find_layer(layer, datatype)
        index_new = new.find_layer(layer, datatype)
        region_old = db.Region(old_top.shapes(index_old)) if index_old is not None else db.Region()
        region_new = db.Region(new_top.shapes(index_new)) if index_new is not None else db.Region()
        for polygon in (region_old ^ region_new).each():
            windows.insert(polygon.bbox())
        if texts(old_top, index_old) != texts(new_top, index_new):
            label_changes.append(names.get((layer, datatype), f"{layer}/{datatype}"))
    windows.merge()

    # the merged, flattened shapes of every layer inside those windows
    rows = []
    for layer, datatype in sorted(infos):
        index_old = old.find_layer(layer, datatype)
        index_new = new.find_layer(layer, datatype)
        xor_area = 0
        for window in windows.each():
            box = window.bbox()
            region_old = db.Region(old_top.begin_shapes_rec_touching(index_old, box)) & db.Region(box) \
                if index_old is not None else db.Region()
            region_new = db.Region(new_top.begin_shapes_rec_touching(index_new, box)) & db.Region(box) \
                if index_new is not None else db.Region()
            xor_area += (region_old ^ region_new).area()
        if xor_area:
            rows.append((names.get((layer, datatype), f"{layer}/{datatype}"), layer, datatype,
                         xor_area * old.dbu * old.dbu))

    print(f"{arguments.old} -> {arguments.new}, top cell {arguments.top}")
    print(f"cells below the top: {len(added_cells)} added {added_cells[:8]}, {len(removed_cells)} removed"
          f" {removed_cells[:8]}, {len(changed_cells)} changed {changed_cells[:8]}")
    print(f"instances in the top: {sum(instances_added.values())} added, {sum(instances_removed.values())} removed")
    for name, count in collections.Counter(key[0] for key in instances_added.elements()).most_common():
        print(f"  added {count} x {name}")
    print(f"changed windows: {windows.count()}, {windows.area() * old.dbu * old.dbu:.1f} um2")
    print("layers whose merged shapes differ (XOR area in um2):")
    for name, layer, datatype, area in rows:
        print(f"  {name:<22} {layer}/{datatype:<4} {area:12.3f}")
    print(f"layers whose labels differ: {', '.join(label_changes) or 'none'}")

    # a drawing layer is a mask, and so is a layer that neither file names, rather than being passed over
    masks = [name for name, _, _, _ in rows if name.endswith(" drawing") or "/" in name]
    print(f"masks changed: {len(masks)} ({', '.join(name.split()[0] for name in masks) or 'none'})")
    if arguments.hold:
        unexpected = [name for name in masks if name.split()[0] in arguments.hold]
        rule = f"of the held {arguments.hold}"
    else:
        unexpected = [name for name in masks if name.split()[0] not in arguments.allow]
        rule = f"beyond {arguments.allow}"
    if removed_cells or changed_cells or unexpected:
        print(f"FAIL: {len(unexpected)} drawing layers changed {rule}"
              f"{'; cells below the top changed' if removed_cells or changed_cells else ''}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL: the check stopped: {type(error).__name__}: {error}")
        sys.exit(2)
