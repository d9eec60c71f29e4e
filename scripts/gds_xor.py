"""XOR of two GDS streams of one block, layer by layer, flattened from the top cell.

klayout -zz -r scripts/gds_xor.py -rd first=A.gds -rd second=B.gds -rd top=T -rd report=OUT.txt [-rd allowed="M2 V2"]
"""
import collections
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import pya

started = time.time()
lines = []


def finish(closing, status):
    lines.append(closing)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    path = globals().get("report")
    if path:
        try:
            with open(path, "w") as handle:
                handle.write(text)
        except OSError as error:
            print(f"gds_xor: FAIL (cannot run) cannot write {path}: {error}")
            sys.exit(2)
    sys.exit(status)


def cannot_run(reason):
    finish(f"gds_xor: FAIL (cannot run) {reason}", 2)


def kit_layer_names(folder):
    property_files = sorted(glob.glob(os.path.join(folder, "*.lyp")))
    technology_files = sorted(glob.glob(os.path.join(folder, "*.lyt")))
    if not property_files or not technology_files:
        cannot_run(f"no .lyp and .lyt in {folder}")
    purposes = {"drawing": "", "pin": "PIN", "label": "LABEL", "net": "NET", "blockage": "BLOCKAGE"}
    names = {}
    for path in property_files:
        for node in ElementTree.parse(path).iter("properties"):
            source = re.match(r"\s*(\d+)/(\d+)", node.findtext("source") or "")
            words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", node.findtext("name") or "").split()
            if not source or not words:
                continue
            suffix = ""
            if len(words) > 1 and words[-1].lower() in purposes:
                suffix = purposes[words.pop().lower()]
            names[(int(source.group(1)), int(source.group(2)))] = "".join(words) + (f".{suffix}" if suffix else "")

    # The DEF layer map's names win over the display names, because they name the layers that the DEF
    # streaming writes (M1.PIN rather than "M1 pin").
    for path in technology_files:
        for layer_map in re.findall(r"<layer-map>(.*?)</layer-map>", open(path).read(), re.S):
            for name, number, datatype in re.findall(r"'\s*([^':\s]+)\s*:\s*(\d+)/(\d+)\s*'", layer_map):
                names[(int(number), int(datatype))] = name
    return names


def read_stream(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        cannot_run(f"cannot read {path}")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        cannot_run(f"reading {path}: {error}")
    cell = layout.cell(top)
    if cell is None:
        cannot_run(f"no cell {top} in {path}")
    return layout, cell


def flat_counts(layout, cell):
    # Counted through the hierarchy (each cell's own shapes times its placements under the top), which takes
    # seconds where flattening every via and cell takes minutes.
    placements = collections.Counter({cell.cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if count:
            for instance in layout.cell(index).each_inst():
                placements[instance.cell_index] += count * instance.size()
    layers = {}
    shape_total = collections.Counter()
    text_total = collections.Counter()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        key = (info.layer, info.datatype)
        layers[key] = layer
        for index, count in placements.items():
            shapes = layout.cell(index).shapes(layer)
            if not shapes.is_empty():
                shape_total[key] += shapes.size() * count
                text_total[key] += sum(1 for _ in shapes.each(pya.Shapes.STexts)) * count
    return layers, shape_total, text_total


def compare():
    for name in ("first", "second", "top"):
        if not globals().get(name):
            cannot_run(f"no -rd {name}=")
    threads = int(globals().get("threads", 4))
    allowed = globals().get("allowed", "").split()
    kit = globals().get("kit") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "KLayout")

    layer_names = kit_layer_names(kit)
    unknown = [name for name in allowed if name not in layer_names.values() and not re.fullmatch(r"\d+/\d+", name)]
    if unknown:
        cannot_run(f"allowed names no layer of the kit: {' '.join(unknown)}")

    streams = [read_stream(first), read_stream(second)]
    dbu = streams[0][0].dbu
    if abs(streams[1][0].dbu - dbu) > 1e-12:
        cannot_run(f"database units differ ({dbu} and {streams[1][0].dbu} um)")
    read_seconds = time.time() - started

    counts = [flat_counts(layout, cell) for layout, cell in streams]
    keys = sorted(set(counts[0][0]) | set(counts[1][0]))
    count_seconds = time.time() - started - read_seconds

    # XOR by tiles
    # On this block the XOR of two releases took about a minute in 25 um tiles on four threads, and eight
    # minutes with deep regions. A polygon cut at a tile edge is joined again by the merge before it is counted.
    tile = float(globals().get("tile", 25))
    processor = pya.TilingProcessor()
    processor.threads = threads
    processor.dbu = dbu
    processor.tile_size(tile, tile)
    empty_inputs = []
    results = {}
    statements = []
    for number, key in enumerate(keys):
        if all(shape_total[key] == text_total[key] for _, shape_total, text_total in counts):
            continue
        for side, (layout, cell), (layers, _, _) in zip("ab", streams, counts):
            if key in layers:
                processor.input(f"{side}{number}", layout.begin_shapes(cell, layers[key]))
            else:
                empty_inputs.append(pya.Region())
                processor.input(f"{side}{number}", empty_inputs[-1])
        results[key] = pya.Region()
        processor.output(f"x{number}", results[key])
        statements.append(f"_output(x{number}, (a{number} ^ b{number}) & _tile, false)")
    if statements:
        processor.queue("; ".join(statements))
        processor.execute("gds_xor")
    xor_seconds = time.time() - started - read_seconds - count_seconds

    # Texts by string, place, orientation and size
    text_differences = {}
    for key in keys:
        if not counts[0][2][key] and not counts[1][2][key]:
            continue
        found = []
        for (layout, cell), (layers, _, _) in zip(streams, counts):
            texts = pya.Texts(layout.begin_shapes(cell, layers[key])) if key in layers else pya.Texts()
            found.append(collections.Counter(map(str, texts.each())))
        if found[0] != found[1]:
            text_differences[key] = sum((found[0] - found[1]).values()) + sum((found[1] - found[0]).values())
    text_seconds = time.time() - started - read_seconds - count_seconds - xor_seconds

    # Report
    lines.append(f"first   {first}")
    lines.append(f"second  {second}")
    lines.append(f"top cell {top}, flattened, XOR in {tile:g} um tiles on {threads} threads")
    lines.append("")
    lines.append(f"{'name':<12} {'gds':>7} {'shapes first':>13} {'shapes second':>14} {'xor polygons':>13} "
                 f"{'xor area um2':>13} {'texts differ':>13}")
    differing = []
    outside = []
    for key in keys:
        name = layer_names.get(key, f"{key[0]}/{key[1]}")
        xor = results[key].merged() if key in results else pya.Region()
        polygons = xor.count()
        texts = text_differences.get(key, 0)
        if polygons or texts:
            differing.append(name)
            if allowed and name not in allowed and f"{key[0]}/{key[1]}" not in allowed:
                outside.append(name)
        lines.append(f"{name:<12} {key[0]:>4}/{key[1]:<3d} {counts[0][1][key]:>12} {counts[1][1][key]:>14} "
                     f"{polygons:>13} {xor.area() * dbu * dbu:>13.4f} {texts:>13}")
    lines.append("")
    lines.append(f"mask list: {' '.join(differing) if differing else 'none'}")
    if allowed:
        lines.append(f"allowed: {' '.join(allowed)}; outside it: {' '.join(outside) if outside else 'none'}")
    lines.append(f"run time {time.time() - started:.1f} s: read {read_seconds:.1f} s, counts {count_seconds:.1f} s, "
                 f"XOR {xor_seconds:.1f} s, texts {text_seconds:.1f} s")
    if outside:
        finish(f"gds_xor: FAIL ({len(outside)} layers) {' '.join(outside)} differ outside the allowed list", 1)
    finish(f"gds_xor: PASS {len(keys)} layers, {len(differing)} differ: {' '.join(differing) if differing else 'none'}", 0)


if not globals().get("report"):
    cannot_run("no -rd report=")

# A crash still ends in the closing line, so that no caller takes it for a pass
try:
    compare()
except Exception as error:
    cannot_run(f"{type(error).__name__}: {error}")
