#!/usr/bin/env python3
import argparse
import json
import math
import os
import sys
import tomllib

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TILES = 8
MEMORIES = 14
TOLERANCE = 0.001


class Unreadable(Exception):
    pass


def read_configuration(path, seen=()):
    # included files add up, so the macro lists and the added macro power of all of them are merged
    if path in seen:
        raise Unreadable(f"{path} includes itself")
    try:
        with open(path, "rb") as source:
            configuration = tomllib.load(source)
    except tomllib.TOMLDecodeError as error:
        raise Unreadable(f"{path}: {error}")
    macros = [entry["name"] for entry in configuration.get("macro", [])]
    added = dict(configuration.get("power", {}).get("macro_mw", {}))
    included = configuration.get("include", [])
    for child in [included] if isinstance(included, str) else included:
        child_macros, child_added, _ = read_configuration(child, seen + (path,))
        macros += child_macros
        added.update(child_added)
    name = configuration.get("name", os.path.splitext(os.path.basename(path))[0])
    return macros, added, name


def power_figure(path):
    with open(path) as source:
        report = json.load(source)
    power = report.get("checks", {}).get("power")
    if not power:
        raise Unreadable(f"{path} has no power check")
    if power.get("status") != "pass":
        failed = [item["name"] for item in power.get("items", []) if item.get("status") != "pass"]
        raise Unreadable(f"the power check in {path} is {power.get('status')} ({', '.join(failed) or 'no items'})")
    figure = report.get("figures", {}).get("power_mw")
    if not isinstance(figure, (int, float)) or not math.isfinite(figure) or figure <= 0:
        raise Unreadable(f"{path} has no power_mw figure")
    return report.get("name"), figure


def read_instances(path, tile_cell, memory_cells):
    own = 0.0
    tiles = []
    memories = []
    with open(path) as table:
        if table.readline().rstrip("\n").split("\t") != HEADER:
            raise Unreadable(f"{path} line 1 is not the header {' '.join(HEADER)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise Unreadable(f"{path} line {number}: {len(fields)} fields, {len(HEADER)} expected")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Unreadable(f"{path} line {number}: a power is not a number")
            if not all(math.isfinite(value) and value >= 0 for value in values):
                raise Unreadable(f"{path} line {number}: a power is negative or not finite")
            total = values[3] * 1000.0
            if fields[1] == tile_cell:
                tiles.append((fields[0], total))
            elif fields[1] in memory_cells:
                memories.append((fields[0], fields[1], total))
            else:
                own += total
    return own, tiles, memories


def main():
    parser = argparse.ArgumentParser(prog="power_share.py")
    parser.add_argument("report", help="sign-off's folder of the top level, build/signoff/NAME")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--tile-report", help="report.json of the tile level, whose power each tile counts with")
    parser.add_argument("--tile-cell", default="gemm_tile")
    parser.add_argument("--own-limit", type=float, required=True, help="mW")
    parser.add_argument("--tile-limit", type=float, help="mW")
    arguments = parser.parse_args()

    try:
        macros, added, name = read_configuration(arguments.config)
        memory_cells = set(macros) - {arguments.tile_cell}
        if arguments.tile_cell not in macros:
            raise Unreadable(f"{arguments.config} lists no macro {arguments.tile_cell}")
        report_name, engine = power_figure(os.path.join(arguments.report, "report.json"))
        if report_name != name:
            raise Unreadable(f"the report is of {report_name}, the configuration of {name}")

        # a hardened tile counts with its own run's power unless the configuration sets it
        if arguments.tile_cell in added:
            tile_added, tile_source = added[arguments.tile_cell], arguments.config
        elif arguments.tile_report:
            tile_name, tile_added = power_figure(arguments.tile_report)
            tile_source = f"{tile_name} in {arguments.tile_report}"
        else:
            raise Unreadable(f"no power for {arguments.tile_cell}: give --tile-report")

        own, tiles, memories = read_instances(os.path.join(arguments.report, "power", "instances.tsv"),
                                              arguments.tile_cell, memory_cells)
        if len(tiles) != TILES or len(memories) != MEMORIES:
            raise Unreadable(f"{len(tiles)} {arguments.tile_cell} and {len(memories)} memories found, "
                             f"{TILES} and {MEMORIES} expected")
    except (OSError, Unreadable, KeyError, TypeError, ValueError) as error:
        print(f"power_share: FAIL, cannot run: {error}")
        return 2

    # macro power that sign-off adds to each instance of the memories (estimates) and of the tile
    tile_power = {instance: power + tile_added for instance, power in tiles}
    memory_power = {instance: power + added.get(cell, 0.0) for instance, cell, power in memories}
    tile_sum, memory_sum = sum(tile_power.values()), sum(memory_power.values())
    parts = own + tile_sum + memory_sum
    print(f"power_share: {arguments.report}, engine {engine:.3f} mW at TT; tiles count with {tile_added:.3f} mW "
          f"each from {tile_source}")
    for cell in sorted({cell for _, cell, _ in memories}):
        count = sum(1 for _, kind, _ in memories if kind == cell)
        total = sum(memory_power[instance] for instance, kind, _ in memories if kind == cell)
        print(f"  {count:2d} {cell:20s} {total:8.3f} mW (with {added.get(cell, 0.0):.3f} mW added to each)")
    if abs(parts - engine) > TOLERANCE * engine:
        print(f"power_share: FAIL, cannot run: the parts add up to {parts:.3f} mW, the report's power_mw is "
              f"{engine:.3f} mW ({(parts - engine) / engine:+.2%})")
        return 2

    # limits
    over = []
    if own > arguments.own_limit:
        over.append("own logic over its limit")
    if arguments.tile_limit is not None:
        hot = sorted(instance for instance, power in tile_power.items() if power > arguments.tile_limit)
        if hot:
            over.append(f"{len(hot)} tiles over their limit ({' '.join(hot)})")
    tile_text = f"tiles {tile_sum:.3f} mW (largest {max(tile_power.values()):.3f}" + (
        f", limit {arguments.tile_limit} mW each)" if arguments.tile_limit is not None else ")")
    summary = (f"own logic {own:.3f} mW (limit {arguments.own_limit} mW), {tile_text}, memories {memory_sum:.3f} mW, "
               f"sum {parts:.3f} of {engine:.3f} mW")
    if over:
        print(f"power_share: FAIL, {'; '.join(over)}; {summary}")
        return 1
    print(f"power_share: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
