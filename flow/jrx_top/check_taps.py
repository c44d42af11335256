# Chip tap check
#
# python3 flow/jrx_top/check_taps.py TAPS_FILE SIGNOFF_TOML

import sys
import tomllib

taps_path, config_path = sys.argv[1:3]

# read the taps that the power grid stage chose
taps = {}
with open(taps_path) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        net, layer, x, y = words[0], words[1], float(words[2]), float(words[3])
        taps.setdefault(net, []).append((layer, x, y))

# read the sources that the sign-off configuration gives
with open(config_path, "rb") as handle:
    config = tomllib.load(handle)
sources = config.get("power", {}).get("sources", {})

failures = []
for net in sorted(set(taps) | set(sources)):
    wanted = sorted(taps.get(net, []))
    given = sorted((layer, float(x), float(y)) for layer, x, y in sources.get(net, []))
    if wanted != given:
        failures.append(f"{net}: the grid has {wanted}, the configuration {given}")
    else:
        print(f"taps: {net} has {len(given)} sources, as the grid")
for failure in failures:
    print(f"taps: FAIL {failure}")
sys.exit(1 if failures or not taps else 0)
