#!/usr/bin/env python3
# The stream stage's via names on a small level: a block's via of the same generated name must not redraw the level's
#
# Usage: gds_via_names.py TECH_FILE TECH_LEF OUT_DIR
# Writes a DEF of one M6 strap and one M5 to M6 grid via whose M6 enclosure ends on the strap's lower edge, and two block
# streams: one with a cell VIA_VIA56_4_2_66_58 whose enclosure is 8 nm taller (as the slice's is), and one with a cell
# of the level's renamed via. flow/scripts/gds.py must stream the first with the level's own via drawing, and fail on
# the second. Ends with 'GDS VIA NAMES PASS' or 'GDS VIA NAMES FAIL: reason'.

import os
import subprocess
import sys

import klayout.db as db

if len(sys.argv) != 4:
    sys.exit("usage: gds_via_names.py TECH_FILE TECH_LEF OUT_DIR")
tech_file, tech_lef, out = sys.argv[1:]
os.makedirs(out, exist_ok=True)
design = "crf_case"
via = "VIA56_4_2_66_58"


def fail(reason):
    print(f"GDS VIA NAMES FAIL: {reason}", flush=True)
    sys.exit(1)


# The via's cuts, as the grid builder writes them
cuts = " ".join(f"+ RECT V5 ( {x0} {y0} ) ( {x0 + 24} {y0 + 32} )"
                for x0 in (-41, 17) for y0 in (-115, -49, 17, 83))
definition = f"""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN {design} ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 4000 ) ;
VIAS 1 ;
    - {via} + RECT M5 ( -60 -126 ) ( 60 126 ) + RECT M6 ( -52 -135 ) ( 52 135 ) {cuts} ;
END VIAS
SPECIALNETS 1 ;
    - VDD + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 1000 ) ( 4000 1000 )
      NEW M5 120 + SHAPE STRIPE ( 2000 0 ) ( 2000 1117 )
      NEW M5 0 + SHAPE STRIPE ( 2000 991 ) {via} ;
END SPECIALNETS
END DESIGN
"""
def_file = os.path.join(out, f"{design}.def")
with open(def_file, "w") as handle:
    handle.write(definition)

# Block streams: a cell of the same generated name drawn as the slice draws it, and a cell of the level's renamed via
for name, cell_name in (("other_level", f"VIA_{via}"), ("same_name", f"{design}_VIA_{via}")):
    layout = db.Layout()
    layout.dbu = 0.00025
    cell = layout.create_cell(cell_name)
    cell.shapes(layout.layer(60, 0)).insert(db.Box(-52 * 4, -139 * 4, 52 * 4, 139 * 4))
    cell.shapes(layout.layer(50, 0)).insert(db.Box(-60 * 4, -126 * 4, 60 * 4, 126 * 4))
    layout.write(os.path.join(out, f"block_{name}.gds"))


def stream(name):
    gds_file = os.path.join(out, f"{design}_{name}.gds")
    command = ["klayout", "-zz", "-rd", f"tech_file={tech_file}", "-rd", f"def_file={def_file}",
               "-rd", f"gds_file={gds_file}", "-rd", f"design={design}", "-rd", f"lef_files={tech_lef}",
               "-rd", f"gds_files={os.path.join(out, f'block_{name}.gds')}", "-rd", "empty_cells=",
               "-r", "flow/scripts/gds.py"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    log = result.stdout + result.stderr
    with open(os.path.join(out, f"{name}.log"), "w") as handle:
        handle.write(log)
    return result.returncode, log, gds_file


# A block's via of the same generated name: the stream keeps the level's drawing, so the M6 is one rectangle
status, log, gds_file = stream("other_level")
if status != 0 or not os.path.isfile(gds_file):
    fail(f"the stream with a block's {via} of other drawing failed:\n{log}")
layout = db.Layout()
layout.read(gds_file)
m6 = db.Region(layout.cell(design).begin_shapes_rec(layout.find_layer(60, 0)))
m6.merge()
corners = m6.corners(89.0, 91.0).count()
height = m6.bbox().height() * layout.dbu * 1000.0
if corners != 0 or m6.count() != 1:
    fail(f"the streamed M6 has {m6.count()} shapes and {corners} bends, with a block's {via} of other drawing")
print(f"GDS VIA NAMES: a block's {via} of other drawing leaves the level's M6 one strap of {height:.0f} nm, no bend")

# A block holding a cell of the level's renamed via: the stage must fail
status, log, _ = stream("same_name")
if status == 0 or "redrew the via cells" not in log:
    fail(f"the stream with a block's {design}_VIA_{via} did not fail:\n{log}")
print(f"GDS VIA NAMES: a block's {design}_VIA_{via} fails the stream: "
      + next(line for line in log.splitlines() if "redrew" in line))
print("GDS VIA NAMES PASS")
