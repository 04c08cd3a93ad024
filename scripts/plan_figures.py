#!/usr/bin/env python3
# Plan figures

import argparse
import math
import os
import re
import sys


def fail(message):
    print(f"plan_figures: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return handle.read()


# Kit data

def macro_lef(platform, name):
    text = read_text(os.path.join(platform, "lef", f"{name}.lef"))
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        fail(f"no SIZE in {name}.lef")
    pins = {}
    current = None
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            current = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
        elif words[0] == "RECT" and current and current not in ("VDD", "VSS"):
            base = current.split("[")[0]
            entry = pins.setdefault(base, [1e9, -1e9, set()])
            entry[0] = min(entry[0], float(words[2]))
            entry[1] = max(entry[1], float(words[2]))
            entry[2].add(current)
    return {
        "width": float(size.group(1)),
        "height": float(size.group(2)),
        "pins": {base: (low, high, len(names)) for base, (low, high, names) in pins.items()},
    }


def cell_area(platform, cell):
    path = os.path.join(platform, "lef", "asap7sc7p5t_28_L_1x_220121a.lef")
    text = read_text(path)
    match = re.search(rf"MACRO {cell}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        fail(f"no {cell} in {path}")
    return float(match.group(1)) * float(match.group(2))


def routing_tracks(platform):
    tech = read_text(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    direction = {}
    for name, body in re.findall(r"^LAYER (M\d)\s*\n(.*?)^END \1", tech, re.S | re.M):
        found = re.search(r"DIRECTION\s+(\w+)", body)
        if found:
            direction[name] = found.group(1)
    tracks = {}
    for line in read_text(os.path.join(platform, "openRoad", "make_tracks.tcl")).splitlines():
        words = line.split()
        if len(words) < 10 or words[0] != "make_tracks":
            continue
        layer = words[1]
        option = "-x_pitch" if direction.get(layer) == "VERTICAL" else "-y_pitch"
        pitch = float(words[words.index(option) + 1])
        tracks[layer] = tracks.get(layer, 0.0) + 1.0 / pitch
    for layer in ("M2", "M3", "M4", "M5", "M6", "M7"):
        if layer not in tracks or layer not in direction:
            fail(f"no tracks or direction for {layer}")
    return direction, tracks


# Estimates of the plan

UNIT_CELLS = {
    "bank logic": 2000,
    "event queues of one bank": 800,
    "event ports and crossbar": 600,
    "fire crossbar": 1500,
    "lane": 2000,
    "base register file": 10000,
    "configuration and status": 3000,
    "memory test, controllers and SRAM input muxes": 5800,
    "clock gates and reset": 500,
}
OTHER_CELL_UM2 = 0.0793
UTILIZATION = 0.53
CORE_INSET = 1.08
RENT_TERMINALS = 4.0
LOCAL_DENSITY = 0.6
USABLE_FRACTION = 0.5
HOLD_BUFFERS_PER_INPUT = 5
WIRE_PS_PER_UM = 0.55
LEVEL_PS = 45.0
FLOP_CLK_TO_Q = 58.0
FLOP_SETUP = 35.0
SRAM_CLK_TO_DATA = 218.0 * 1.10
SRAM_SETUP = 50.0
UNCERTAINTY = 35.0
CLOCK_OCV = 30.0
PORT_SKEW = 30.0
DERATE = 0.05
PERIOD = 1250.0


def table(title, header, rows):
    print(f"\n== {title}")
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    for row in [header] + rows:
        print("  ".join(str(item).rjust(width) for item, width in zip(row, widths)))


def outline(macros, banks, cells, flops, flop_area, scan_area):
    macro_area = banks * (macros["live"]["area"] + macros["image"]["area"]) + 4 * macros["desc"]["area"]
    cell_area_total = flops * scan_area + (cells - flops) * OTHER_CELL_UM2
    core = (macro_area + cell_area_total) / UTILIZATION
    side = math.sqrt(core)
    return {
        "macro_area": macro_area,
        "cell_area": cell_area_total,
        "core_area": core,
        "core_side": side,
        "die_side": side + 2 * CORE_INSET,
        "mean_cell": cell_area_total / cells,
        "scan_growth": flops * (scan_area - flop_area),
    }


def channel(name, cells, terminals, bus, length, mean_cell, lengthwise_tracks, bus_tracks,
            extra_area=0.0, pocket=0.0):
    exponent = math.log(terminals / RENT_TERMINALS) / math.log(cells)
    pitch = math.sqrt(mean_cell / LOCAL_DENSITY)
    mean_length = cells ** max(exponent - 0.5, 0.0) * pitch
    local_length = (RENT_TERMINALS - 1) * cells * mean_length
    occupancy = local_length / 2 / length
    routing_width = (bus + occupancy) / (USABLE_FRACTION * lengthwise_tracks)
    bus_width = bus / (USABLE_FRACTION * bus_tracks)
    area_width = ((cells * mean_cell + extra_area) / LOCAL_DENSITY - pocket) / length
    return {
        "name": name,
        "cells": cells,
        "terminals": terminals,
        "exponent": exponent,
        "mean_length": mean_length,
        "bus": bus,
        "occupancy": occupancy,
        "routing": max(routing_width, bus_width),
        "area": area_width,
        "needed": max(routing_width, bus_width, area_width),
    }


def main():
    parser = argparse.ArgumentParser(description="Print the derived sizes of the plan.")
    parser.add_argument("--banks", type=int, default=8)
    parser.add_argument("--cells", type=int, default=50000)
    parser.add_argument("--flops", type=int, nargs="+", default=[11000, 15000])
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    platform = os.path.join(flow_home, "platforms", "asap7")

    # Read the kit
    print("reading macro and technology LEF files")
    macros = {
        "live": macro_lef(platform, "fakeregfile_128x64"),
        "image": macro_lef(platform, "fakeram7_128x64"),
        "desc": macro_lef(platform, "fakeram_256x128"),
    }
    for macro in macros.values():
        macro["area"] = macro["width"] * macro["height"]
    direction, tracks = routing_tracks(platform)
    flop_area = cell_area(platform, "DFFHQNx1_ASAP7_75t_L")
    scan_area = cell_area(platform, "SDFHx1_ASAP7_75t_L")
    hold_area = cell_area(platform, "BUFx2_ASAP7_75t_L")
    vertical = sum(tracks[layer] for layer in ("M3", "M5", "M7"))
    horizontal = sum(tracks[layer] for layer in ("M2", "M4", "M6"))
    vertical_bus = tracks["M5"] + tracks["M7"]
    horizontal_bus = tracks["M4"] + tracks["M6"]

    table("macros", ["macro", "width", "height", "area", "signal pins", "pin span"],
          [[name, f"{m['width']:.2f}", f"{m['height']:.2f}", f"{m['area']:.1f}",
            sum(p[2] for p in m["pins"].values()),
            f"{min(p[0] for p in m['pins'].values()):.1f}-{max(p[1] for p in m['pins'].values()):.1f}"]
           for name, m in macros.items()])
    table("routing tracks per um", ["layer", "direction", "tracks"],
          [[layer, direction[layer], f"{tracks[layer]:.1f}"] for layer in ("M2", "M3", "M4", "M5", "M6", "M7")])

    # Outline
    results = [outline(macros, args.banks, args.cells, flops, flop_area, scan_area) for flops in args.flops]
    table("outline", ["flip-flops", "macros um2", "cells um2", "scan swap um2", "core um2", "core side", "die side"],
          [[flops, f"{r['macro_area']:.0f}", f"{r['cell_area']:.0f}", f"{r['scan_growth']:.0f}",
            f"{r['core_area']:.0f}", f"{r['core_side']:.1f}", f"{r['die_side']:.1f}"]
           for flops, r in zip(args.flops, results)])

    # Terminal counts from the LEF pins
    live_pins = macros["live"]["pins"]
    image_pins = macros["image"]["pins"]
    desc_pins = macros["desc"]["pins"]
    live_inputs = sum(live_pins[p][2] for p in ("raddr_in", "ren_in", "waddr_in", "wen_in", "wdata_in"))
    image_inputs = sum(image_pins[p][2] for p in ("addr_in", "ce_in", "we_in", "wd_in"))
    desc_inputs = sum(desc_pins[p][2] for p in ("addr_in", "ce_in", "we_in", "wd_in"))
    bank_sram_terminals = live_inputs + live_pins["rdata_out"][2] + image_inputs + image_pins["rd_out"][2]
    desc_terminals = desc_inputs + desc_pins["rd_out"][2]
    controller_cells = round((UNIT_CELLS["memory test, controllers and SRAM input muxes"]
                              - 8 * (live_inputs + image_inputs) - 4 * desc_inputs) / 3)

    queue_heads = 4 * (1 + 28) + 4
    fire_link = 4 * 9 + 4
    config_link = (1 + 2 + 7 + 64) + (1 + 64) + 4
    bist_bus = 13
    bist_link = bist_bus + 2
    lane_link = 12
    base_read = 5 + 64
    descriptor_write = 8 + 128 + 4
    list_errors = 2 * 16
    request_bus = 1 + 2 + 7 + 64
    put_bits = 162
    columns = (args.banks + 1) // 2

    tile_height = macros["live"]["height"]
    pocket = (tile_height - macros["image"]["height"]) * macros["image"]["width"]
    channel_sets = []
    for flops, result in zip(args.flops, results):
        side = result["core_side"]
        mean = result["mean_cell"]
        channels = [
            channel("bank tile", UNIT_CELLS["bank logic"] + live_inputs + image_inputs,
                    bank_sram_terminals + queue_heads + fire_link + config_link + bist_link,
                    queue_heads + fire_link + bist_link, tile_height, mean, vertical, vertical_bus,
                    extra_area=(live_inputs + image_inputs) * HOLD_BUFFERS_PER_INPUT * hold_area,
                    pocket=pocket),
            channel("lane pair", 2 * UNIT_CELLS["lane"] + 2 * desc_inputs,
                    2 * desc_terminals + 2 * put_bits + 2 * lane_link + 2 * base_read + descriptor_write
                    + list_errors + bist_link,
                    128 + 2 * 10 + bist_link, macros["desc"]["height"], mean, vertical, vertical_bus,
                    extra_area=2 * desc_inputs * HOLD_BUFFERS_PER_INPUT * hold_area),
            channel("event spine", UNIT_CELLS["event ports and crossbar"] + args.banks * UNIT_CELLS["event queues of one bank"]
                    + controller_cells,
                    136 + args.banks * queue_heads + columns * bist_link + 20,
                    4 * 33 + args.banks * 8 + bist_bus + columns * 2, side, mean, horizontal, horizontal_bus),
            channel("fire spine", UNIT_CELLS["fire crossbar"], args.banks * fire_link + 4 * lane_link,
                    columns * fire_link + 2 * lane_link, side, mean, horizontal, horizontal_bus),
            channel("south band", UNIT_CELLS["configuration and status"] + controller_cells + UNIT_CELLS["clock gates and reset"],
                    173 + args.banks * config_link + 2 * (descriptor_write + list_errors) + 70,
                    64 + request_bus + 16, side, mean, horizontal, horizontal_bus),
        ]
        table(f"channels at {flops} flip-flops (mean cell {mean:.3f} um2)",
              ["channel", "cells", "terminals", "Rent p", "mean length", "bus wires", "local tracks",
               "routing width", "area width", "needed"],
              [[c["name"], c["cells"], c["terminals"], f"{c['exponent']:.2f}", f"{c['mean_length']:.2f}",
                c["bus"], f"{c['occupancy']:.0f}", f"{c['routing']:.1f}", f"{c['area']:.1f}",
                f"{c['needed']:.1f}"] for c in channels])

        channel_sets.append(channels)

    # Draw each channel at the widest need, rounded up to 0.5 um
    drawn = {}
    for index, name in enumerate(["bank tile", "lane pair", "event spine", "fire spine"]):
        widest = max(channels[index]["needed"] for channels in channel_sets)
        drawn[name] = math.ceil(widest * 2) / 2
    drawn["lane pair"] = max(drawn["lane pair"], 20.0)
    print("\ndrawn widths: " + ", ".join(f"{name} {width:.1f}" for name, width in drawn.items()))

    for flops, result, channels in zip(args.flops, results, channel_sets):
        side = result["core_side"]
        mean = result["mean_cell"]

        # Fit in both axes at the drawn widths
        base_area = (UNIT_CELLS["base register file"] + controller_cells) * mean / LOCAL_DENSITY / macros["desc"]["height"]
        south_needed = channels[4]["needed"]
        tile = macros["image"]["width"] + drawn["bank tile"] + macros["live"]["width"]
        west_column = 4.0
        east_margin = 2.0
        gap = (side - west_column - east_margin - columns * tile) / (columns - 1)
        lane_row = 2.0 + 4 * macros["desc"]["width"] + 2 * drawn["lane pair"] + 2.0 + (25.0 - CORE_INSET)
        base_column = side - lane_row
        height_used = macros["desc"]["height"] + drawn["fire spine"] + 2 * tile_height + drawn["event spine"]
        south_band = side - height_used
        table(f"vertical fit at {flops} flip-flops, core side {side:.1f}, north to south",
              ["band", "height"],
              [["lane row (descriptor SRAMs)", f"{macros['desc']['height']:.1f}"],
               ["fire spine", f"{drawn['fire spine']:.1f}"],
               ["upper bank row", f"{tile_height:.1f}"],
               ["event spine", f"{drawn['event spine']:.1f}"],
               ["lower bank row", f"{tile_height:.1f}"],
               [f"south band (needs {south_needed:.1f})", f"{south_band:.1f}"]])
        table(f"horizontal fit at {flops} flip-flops, core side {side:.1f}, west to east",
              ["row", "fixed", "left", "needed"],
              [[f"bank rows: west column 4.0, {columns} tiles of {tile:.2f}, east margin 2.0; each gap",
                f"{west_column + east_margin + columns * tile:.1f}", f"{gap:.1f}", "2.0"],
               [f"lane row: 2.0, four SRAMs, two lane channels, 2.0, keep-out {25.0 - CORE_INSET:.2f}; base column",
                f"{lane_row:.1f}", f"{base_column:.1f}", f"{base_area:.1f}"]])

        # Distances for the cycle budget
        pitch_x = tile + gap
        channel_x = [west_column + k * pitch_x + macros["image"]["width"] + drawn["bank tile"] / 2 for k in range(columns)]
        crossbar_x = 2.0 + 2 * macros["desc"]["width"] + drawn["lane pair"] + base_column / 2
        lane_x = [2.0 + macros["desc"]["width"] + drawn["lane pair"] / 2,
                  2.0 + 3 * macros["desc"]["width"] + drawn["lane pair"] * 1.5 + base_column]
        rise = drawn["event spine"] + tile_height + drawn["fire spine"] / 2
        fire_reach = max(abs(x - crossbar_x) for x in channel_x) + rise
        event_reach = channel_x[-1] - 2.0
        lane_reach = max(abs(x - crossbar_x) for x in lane_x) + drawn["fire spine"] / 2 + 5.0
        rebind_reach = 2 * (base_column / 2 + macros["desc"]["width"] + drawn["lane pair"] / 2 - 10.0)
        walker_reach = desc_pins["addr_in"][1] - desc_pins["rd_out"][0]
        put_reach = macros["desc"]["height"] - desc_pins["rd_out"][1] / 2

        def flop_path(name, reach, levels, capture=FLOP_SETUP, launch=FLOP_CLK_TO_Q, external=0.0, skew=0.0):
            data = (launch + levels * LEVEL_PS + reach * WIRE_PS_PER_UM)
            if launch == SRAM_CLK_TO_DATA:
                data = launch + (levels * LEVEL_PS + reach * WIRE_PS_PER_UM) * (1 + DERATE)
            else:
                data *= 1 + DERATE
            total = data + capture + external + UNCERTAINTY + (CLOCK_OCV if not external else skew)
            return [name, f"{reach:.0f}", levels, f"{data:.0f}", f"{total:.0f}", f"{PERIOD - total:.0f}"]

        rows = [
            flop_path("event input to port register", 10, 3, launch=0.0, external=550.0, skew=PORT_SKEW),
            flop_path("port register to bank queue, with head_take back", event_reach, 10),
            flop_path("arbiter to live SRAM address", 20, 9, capture=SRAM_SETUP),
            flop_path("read-modify-write update", 10, 14, launch=SRAM_CLK_TO_DATA),
            flop_path("bank fire queue to spine station, with pop back", 2 * fire_reach, 8),
            flop_path("spine station to lane queue", lane_reach, 4),
            flop_path("descriptor to next descriptor address", walker_reach, 6, capture=SRAM_SETUP,
                      launch=SRAM_CLK_TO_DATA),
            flop_path("descriptor to rebind to put register", rebind_reach, 17, launch=SRAM_CLK_TO_DATA),
            flop_path("put register to put port", put_reach, 1, capture=0.0, external=500.0, skew=PORT_SKEW),
            flop_path("putL_ready to lane control", put_reach, 7, launch=0.0, external=500.0, skew=PORT_SKEW),
            flop_path("configuration input to register", 10, 3, launch=0.0, external=650.0, skew=PORT_SKEW),
        ]
        table(f"cycle budget at SS, {flops} flip-flops", ["path", "wire um", "levels", "data ps", "total ps", "slack ps"],
              rows)

    # Traffic across the bank rows
    lane_config = descriptor_write + list_errors + 70 + 10
    upper_crossing = columns * fire_link + lane_config
    lower_crossing = columns * config_link + lane_config
    capacity = results[0]["core_side"] * USABLE_FRACTION * vertical_bus
    table("wires crossing the bank rows on M5 and M7", ["row", "wires", "share of usable tracks"],
          [["upper", upper_crossing, f"{upper_crossing / capacity:.0%}"],
           ["lower", lower_crossing, f"{lower_crossing / capacity:.0%}"]])

    # Pin spans
    table("pin spans", ["group", "pins", "span um", "layers", "pitch per layer um", "tracks per pin"],
          [["event ports, west", 136, 40.0, "M4 M6", f"{2 * 40.0 / 136:.3f}",
            f"{2 * 40.0 / 136 * tracks['M4']:.1f} / {2 * 40.0 / 136 * tracks['M6']:.1f}"],
           ["puts of one pair, north", 2 * put_bits, 2 * macros["desc"]["width"] + 20.0, "M5 M7",
            f"{2 * (2 * macros['desc']['width'] + 20.0) / (2 * put_bits):.3f}",
            f"{2 * (2 * macros['desc']['width'] + 20.0) / (2 * put_bits) * tracks['M5']:.1f} / "
            f"{2 * (2 * macros['desc']['width'] + 20.0) / (2 * put_bits) * tracks['M7']:.1f}"],
           ["configuration, south", 66, 24.0, "M5 M7", f"{2 * 24.0 / 66:.3f}",
            f"{2 * 24.0 / 66 * tracks['M5']:.1f} / {2 * 24.0 / 66 * tracks['M7']:.1f}"],
           ["status, south", 66, 24.0, "M5 M7", f"{2 * 24.0 / 66:.3f}",
            f"{2 * 24.0 / 66 * tracks['M5']:.1f} / {2 * 24.0 / 66 * tracks['M7']:.1f}"]])
    densest = 1.0 / (2 / tracks["M4"]) + 1.0 / (2 / tracks["M6"])
    print(f"  at one pin every second track on both layers: {densest:.1f} pins per um, "
          f"event pins need {136 / densest:.1f} um, one pair's puts {2 * put_bits / densest:.1f} um")

    # Static drop
    volts = 0.7
    logic_mw = 20.0
    bank_mw = 2.5 + 1.5 + logic_mw * (UNIT_CELLS["bank logic"] + UNIT_CELLS["event queues of one bank"]) / args.cells
    side = results[0]["core_side"]
    column_width = (side - 6.0) / columns
    density = bank_mw * 1e-3 / volts / (column_width * macros["live"]["height"])
    levels = [
        ("M1 and M2 followpins", 0.54, 1.0 / (0.018 / 1.27 + 0.018 / 0.83), 5.4),
        ("M5 straps 0.12 um", 5.4, 0.46 / 0.12, 5.4),
        ("M6 straps 0.288 um", 5.4, 0.38 / 0.288, 21.6),
        ("M7 straps 0.544 um", 21.6, 0.40 / 0.544, 21.6),
        ("M8 straps 1.6 um", 21.6, 0.40 / 1.6, 21.6),
    ]
    rows = []
    total = 0.0
    for name, pitch, ohms_per_um, span in levels:
        drop = density * pitch * ohms_per_um * span ** 2 / 8 * 1e3
        total += drop
        rows.append([name, f"{pitch:.2f}", f"{ohms_per_um:.2f}", f"{span:.1f}", f"{drop:.2f}"])
    rows.append(["total, upper bound", "", "", "", f"{total:.2f}"])
    table(f"static drop in a bank tile column ({bank_mw:.2f} mW, {density * 1e6:.2f} uA/um2 at {volts} V)",
          ["level", "strap pitch", "ohm/um", "span um", "mV"], rows)
    print(f"  limit 3% of {volts} V = {0.03 * volts * 1e3:.1f} mV")

    # Scan and memory test
    table("scan chains", ["flip-flops", "per chain", "shift time at 100 MHz, us"],
          [[flops, math.ceil(flops / 16), f"{math.ceil(flops / 16) / 100:.1f}"] for flops in args.flops])
    table("memory test, March C- over two backgrounds", ["controller", "rows", "operations"],
          [["A and B", 128, 128 * 10 * 2], ["C", 256, 256 * 10 * 2]])
    print("\nplan figures done")


if __name__ == "__main__":
    main()
