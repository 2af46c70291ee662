# Views with one moved pin, the keep-out closed on Metal2 and one optimistic input arc
import re
import sys
from pathlib import Path

PIN = "adr_data[0]"
SHIFT_UM = 10.08
ARC_PIN = "vtx_valid"
ARC_MODEL = "wae_slow_1p08V_125C.lib"
ARC_GAIN_NS = 0.1

views, bad = Path(sys.argv[1]), Path(sys.argv[2])
bad.mkdir(parents=True, exist_ok=True)

# Link every view but the abstract and the slow model
for view in views.iterdir():
    if view.name not in ("wae.lef", ARC_MODEL) and view.is_file():
        target = bad / view.name
        if target.is_symlink() or target.exists():
            target.unlink()
        target.symlink_to(view.resolve())

# Move the pin's shapes along its edge
lines = (views / "wae.lef").read_text().splitlines()
inside = False
moved = 0
for number, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["PIN", PIN]:
        inside = True
    elif words[:2] == ["END", PIN]:
        inside = False
    elif inside and words[:1] == ["RECT"]:
        x1, y1, x2, y2 = (float(value) for value in words[1:5])
        lines[number] = f"        RECT  {x1:g} {y1 + SHIFT_UM:g} {x2:g} {y2 + SHIFT_UM:g} ;"
        moved += 1
if moved == 0:
    sys.exit(f"make_bad_views: no shape of pin {PIN} in {views / 'wae.lef'}")

# Block Metal2 over the whole die again
layer = lines.index("    LAYER Metal2 ;") if "    LAYER Metal2 ;" in lines else None
if layer is None or not lines[layer + 1].split()[:1] == ["RECT"]:
    sys.exit(f"make_bad_views: no Metal2 blockage in {views / 'wae.lef'}")
width, height = next(line.split()[1:4:2] for line in lines if line.split()[:1] == ["SIZE"])
lines.insert(layer + 1, f"     RECT  0 0 {width} {height} ;")
print("make_bad_views: blocked Metal2 over the keep-out")
(bad / "wae.lef").write_text("\n".join(lines) + "\n")
print(f"make_bad_views: moved {moved} shapes of {PIN} by {SHIFT_UM} um in {bad / 'wae.lef'}")

# Make the setup arcs of one input 100 ps easier in the slow model
lines = (views / ARC_MODEL).read_text().splitlines()
inside = None
arc = None
changed = 0
for number, line in enumerate(lines):
    words = line.replace("(", " ").replace(")", " ").replace('"', " ").split()
    if words[:2] == ["pin", ARC_PIN]:
        inside = line[:len(line) - len(line.lstrip())]
    elif inside is not None and line.startswith(inside + "}"):
        inside = None
    elif inside is not None and words[:2] == ["timing_type", ":"]:
        arc = words[2].rstrip(";")
    elif inside is not None and arc == "setup_rising" and words[:1] == ["values"]:
        values = re.search(r'"([^"]*)"', line).group(1)
        easier = ", ".join(f"{float(value) - ARC_GAIN_NS:.5f}" for value in values.split(","))
        lines[number] = line.replace(values, easier)
        changed += 1
if changed == 0:
    sys.exit(f"make_bad_views: no setup arc of {ARC_PIN} in {views / ARC_MODEL}")
(bad / ARC_MODEL).write_text("\n".join(lines) + "\n")
print(f"make_bad_views: {changed} setup tables of {ARC_PIN} {1000 * ARC_GAIN_NS:.0f} ps easier in {bad / ARC_MODEL}")
