"""Verdict on the kit's density deck for the layers that the block owns.

Reads the deck's marker database and log from a run folder (make density). Every global minimum, window rule,
maximum and slit rule of Activ, GatPoly, Metal1 to Metal5 and TopMetal1 must pass. TopMetal2 and the LBE rule
belong to the chip and are printed, not judged.
"""
import glob
import re
import sys
import xml.etree.ElementTree as ElementTree

BLOCK_LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]

# Rule names of the deck: global minima, and every other rule on the block's layers
MINIMA = {"AFil.g": "Activ", "GFil.g": "GatPoly", "M1.j": "Metal1", "M2.j": "Metal2", "M3.j": "Metal3",
          "M4.j": "Metal4", "M5.j": "Metal5", "TM1.c": "TopMetal1"}
JUDGED = re.compile(r"^(AFil\.g[123]|GFil\.\w+|M[1-5]\.k|M[1-5]Fil\.[hk]|TM1\.d|TM1Fil\.\w+|Slt\.i_(M[1-5]|TM1))$")
CHIP = re.compile(r"^(TM2\.[cd]|TM2Fil\.\w+|LBE\.\w+|Slt\.i_TM2)$")

def main(run_dir):
    databases = glob.glob(f"{run_dir}/*_density.lyrdb")
    logs = glob.glob(f"{run_dir}/*_density.log")
    if len(databases) != 1 or len(logs) != 1:
        print(f"check_density: FAIL, no single marker database and log in {run_dir}")
        return 1

    with open(logs[0]) as handle:
        text = handle.read()
    if "KLayout DRC run for density table completed" not in text:
        print(f"check_density: FAIL, the deck did not finish ({logs[0]})")
        return 1
    figures = {}
    with open(logs[0]) as handle:
        for line in handle:
            found = re.search(r": (\w+)\s+Density % =\s*([0-9.]+)%", line)
            if found:
                figures[found.group(1)] = float(found.group(2))
    missing = [layer for layer in BLOCK_LAYERS if layer not in figures]
    if missing:
        print(f"check_density: FAIL, the deck's log gives no density for {', '.join(missing)}")
        return 1

    root = ElementTree.parse(databases[0]).getroot()
    markers = {}
    for item in root.find("items"):
        name = item.find("category").text.strip("'")
        markers[name] = markers.get(name, 0) + 1

    failures = 0
    for name, count in sorted(markers.items()):
        if name in MINIMA:
            layer = MINIMA[name]
            print(f"check_density: FAIL, {name}, {layer} {figures[layer]:.2f}% under its global minimum")
            failures += 1
        elif JUDGED.match(name):
            print(f"check_density: FAIL, {name}: {count} markers")
            failures += 1
        elif CHIP.match(name):
            print(f"check_density: {name} not judged, the chip's layer ({count} markers)")
        else:
            print(f"check_density: FAIL, unknown rule {name} ({count} markers)")
            failures += 1
    for layer in BLOCK_LAYERS:
        print(f"check_density: {layer} {figures[layer]:.2f}%")
    if failures:
        print(f"check_density: FAIL, {failures} rules")
        return 1
    print("check_density: PASS, every global minimum, window, maximum and slit rule met on the block's layers")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
