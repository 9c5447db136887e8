# Flat timing summary

import os
import sys

folder = sys.argv[1]
split = sys.argv.index("--")
modes, corners = sys.argv[2:split], sys.argv[split + 1:]
failed = []


def number(figures, key):
    value = figures.get(key, "-")
    try:
        return f"{float(value):.1f}"
    except ValueError:
        return value


print("flat-sta: mode     corner  setup WNS  setup TNS  hold WNS  hold TNS  hold top>tile  tile>top  tile>tile  "
      "in tile  in top  unconstrained")
for mode in modes:
    for corner in corners:
        session = os.path.join(folder, f"{mode}_{corner}")
        figures = {}
        status = None
        if os.path.isfile(os.path.join(session, "figures.txt")):
            for line in open(os.path.join(session, "figures.txt")):
                key, _, value = line.strip().partition(" ")
                figures[key] = value
        if os.path.isfile(os.path.join(session, "status.txt")):
            status = open(os.path.join(session, "status.txt")).read().split()[-1]
        if status != "0" or figures.get("failures") != "0":
            failed.append(f"{mode} {corner}")
        print(f"flat-sta: {mode:8s} {corner:6s} {number(figures, 'setup_wns'):>10s} {number(figures, 'setup_tns'):>10s} "
              f"{number(figures, 'hold_wns'):>9s} {number(figures, 'hold_tns'):>9s} "
              f"{number(figures, 'hold_top_to_tile'):>14s} {number(figures, 'hold_tile_to_top'):>9s} "
              f"{number(figures, 'hold_tile_to_tile'):>10s} {number(figures, 'hold_inside_tile'):>8s} "
              f"{number(figures, 'hold_inside_top'):>7s} "
              f"{figures.get('unconstrained', '-'):>14s}")

if failed:
    print(f"flat-sta: FAIL in {', '.join(failed)} (logs in {folder})")
    sys.exit(1)
print("flat-sta: PASS")
