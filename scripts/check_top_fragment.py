#!/usr/bin/env python3
# ==============================================================================
# check_top_fragment.py : a top's corner fragment and its views
# ==============================================================================
import argparse
import os
import pathlib
import subprocess
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("config", help="top configuration that includes one fragment")
args = parser.parse_args()
failed = 0


def verdict(good, text):
    global failed
    print(("PASS " if good else "FAIL ") + text)
    failed += 0 if good else 1


# Sign-off command
validate = subprocess.run(["signoff", "validate", args.config], capture_output=True, text=True)
print(validate.stdout + validate.stderr, end="")
verdict(validate.returncode == 0, f"validate {args.config}: exit {validate.returncode}")

# Fragment
# validate leaves the [[macro]] tables of a block unread when no corner gives
# its own lib, so the block's entries are read here.
config = tomllib.loads(pathlib.Path(args.config).read_text())
includes = config.get("include", [])
includes = [includes] if isinstance(includes, str) else includes
if len(includes) != 1:
    sys.exit(f"check_top_fragment: {args.config} must include exactly one fragment")
fragment_path = includes[0]
fragment = tomllib.loads(pathlib.Path(fragment_path).read_text())
corners = [str(entry.get("name")) for entry in fragment.get("corner", [])]
blocks = [entry for entry in fragment.get("macro", []) if entry.get("name") == "kindula_ddc"]
if len(blocks) != 1:
    sys.exit(f"check_top_fragment: {fragment_path} must hold one [[macro]] named kindula_ddc")
libs = blocks[0].get("lib")
if not isinstance(libs, dict):
    sys.exit(f"check_top_fragment: {fragment_path} must give the block's lib by corner name")

# Corner pairs
# The late models time setup at SS and FF_rcmax, the early models hold at FF
# and SS_rcmin. The block has no typical model, so TT reads the late SS one.
pairing = {
    "SS":       "kindula_ddc_SS",
    "SS_rcmin": "kindula_ddc_SS_early",
    "TT":       "kindula_ddc_SS",
    "FF":       "kindula_ddc_FF_early",
    "FF_rcmax": "kindula_ddc_FF",
}
verdict(sorted(corners) == sorted(pairing), f"corners {' '.join(corners)}, against {' '.join(pairing)}")
verdict(sorted(libs) == sorted(corners), f"lib entries {' '.join(libs)}, one for each corner")

# Liberty files
# Each file is read by OpenSTA in a session of its own.
read = {}
for path in sorted(set(libs.values())):
    session = subprocess.run(["sta", "-no_init"], capture_output=True, text=True, input=(
        f"read_liberty {{{os.path.expandvars(path)}}}\n"
        "foreach library [get_libs *] { puts \"library [get_name $library]\" }\n"
        "foreach cell [get_lib_cells -quiet */kindula_ddc] { puts \"cell [get_name $cell]\" }\n"
        "exit\n"))
    lines = session.stdout.splitlines()
    names = [line.split()[1] for line in lines if line.startswith("library ")]
    cells = [line.split()[1] for line in lines if line.startswith("cell ")]
    errors = [line for line in (session.stdout + session.stderr).splitlines() if line.startswith("Error")]
    read[path] = (names, cells, errors)

for corner in corners:
    path = libs.get(corner)
    if path is None:
        verdict(False, f"corner {corner}: the block has no lib entry of this name")
        continue
    names, cells, errors = read[path]
    if errors or len(names) != 1:
        verdict(False, f"corner {corner}: {path} not read ({'; '.join(errors) or 'no library'})")
        continue
    expected = pairing.get(corner)
    verdict(names[0] == expected and cells == ["kindula_ddc"],
            f"corner {corner}: {path}, library {names[0]} (expected {expected}), "
            f"cell {' '.join(cells) or 'kindula_ddc missing'}")

# Abstract
lef = pathlib.Path(os.path.expandvars(blocks[0].get("lef", "")))
macros = [line.split()[1] for line in lef.read_text().splitlines() if line.startswith("MACRO ")] if lef.is_file() else []
verdict(macros == ["kindula_ddc"], f"lef {blocks[0].get('lef')}: macros {' '.join(macros) or 'none'}")

print(f"check_top_fragment: {fragment_path}, {failed} failed")
sys.exit(1 if failed else 0)
