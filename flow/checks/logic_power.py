#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_share import MEMORIES, TILES, Unreadable, power_figure, read_configuration, read_instances  # noqa: E402


def main():
    parser = argparse.ArgumentParser(prog="logic_power.py")
    parser.add_argument("report", help="sign-off's folder of the top level, build/signoff/NAME")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--tile-report", required=True, help="report.json of the tile level")
    parser.add_argument("--tile-cell", default="gemm_tile")
    parser.add_argument("--limit", type=float, required=True, help="mW for the tiles and the top's own logic together")
    arguments = parser.parse_args()

    try:
        macros, added, name = read_configuration(arguments.config)
        if arguments.tile_cell in added:
            raise Unreadable(f"{arguments.config} sets the tile's power, so its own run's does not count")
        report_name, engine = power_figure(os.path.join(arguments.report, "report.json"))
        if report_name != name:
            raise Unreadable(f"the report is of {report_name}, the configuration of {name}")
        tile_name, tile_power = power_figure(arguments.tile_report)
        own, tiles, memories = read_instances(os.path.join(arguments.report, "power", "instances.tsv"),
                                              arguments.tile_cell, set(macros) - {arguments.tile_cell})
        if len(tiles) != TILES or len(memories) != MEMORIES:
            raise Unreadable(f"{len(tiles)} tiles and {len(memories)} memories found, {TILES} and {MEMORIES} expected")
    except (OSError, Unreadable, KeyError, TypeError, ValueError) as error:
        print(f"logic_power: FAIL, cannot run: {error}")
        return 2

    # each tile counts with its Liberty's power, if any, and its own run's figure
    tiles_sum = sum(power + tile_power for _, power in tiles)
    logic = own + tiles_sum
    summary = (f"tiles {tiles_sum:.3f} mW ({tile_name}, {tile_power:.3f} mW each) and own logic {own:.3f} mW, "
               f"{logic:.3f} mW against {arguments.limit} mW; engine {engine:.3f} mW")
    if logic > arguments.limit:
        print(f"logic_power: FAIL, {summary}")
        return 1
    print(f"logic_power: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
