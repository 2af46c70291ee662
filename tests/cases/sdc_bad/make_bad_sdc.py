# Plain constraints with one reference register and one budget moved
import re
import sys
from pathlib import Path

# The functional file at slow counts the core clock from an SRAM's clock pin, which the tree
# reaches about a nanosecond before the registers
MOVED_FILE = "wae_func_slow.sdc"
MOVED_CLOCK = "clk"
SRAM_CLOCK_PIN = "g_bank[0].u_bank.sram.macro/A_CLK"

# The shift file at fast gives the vertex inputs 38 ns in place of 20
BUDGET_FILE = "wae_shift_fast.sdc"
BUDGET_LINE = re.compile(r"^(set_input_delay -clock clk -reference_pin \[get_pins \{[^}]+\}\] -max )20\.0( \[get_ports \{vtx_valid )")
BUDGET_NS = "38.0"

views, bad = Path(sys.argv[1]), Path(sys.argv[2])
bad.mkdir(parents=True, exist_ok=True)

# Link every view but the two files
for view in views.iterdir():
    if view.is_file() and view.name not in (MOVED_FILE, BUDGET_FILE):
        (bad / view.name).symlink_to(view.resolve())

netlist = (views / "wae.v").read_text()
instance = SRAM_CLOCK_PIN.rsplit("/", 1)[0]
if f"\\{instance} " not in netlist:
    sys.exit(f"make_bad_sdc: no instance {instance} in {views / 'wae.v'}")

# Move the reference register in the head and in every budget
text = (views / MOVED_FILE).read_text()
head = re.search(rf"^#\s+{MOVED_CLOCK}\s+(\S+)\s+late", text, re.M)
if head is None:
    sys.exit(f"make_bad_sdc: the head of {MOVED_FILE} names no reference register of {MOVED_CLOCK}")
register = head.group(1)
moved = text.count(f"-clock {MOVED_CLOCK} -reference_pin [get_pins {{{register}}}]")
if moved == 0:
    sys.exit(f"make_bad_sdc: no budget of {MOVED_CLOCK} counts from {register} in {MOVED_FILE}")
text = text.replace(f"-clock {MOVED_CLOCK} -reference_pin [get_pins {{{register}}}]",
                    f"-clock {MOVED_CLOCK} -reference_pin [get_pins {{{SRAM_CLOCK_PIN}}}]")
text = text.replace(head.group(0), head.group(0).replace(register, SRAM_CLOCK_PIN))
(bad / MOVED_FILE).write_text(text)
print(f"make_bad_sdc: {MOVED_FILE}: {moved} budgets of {MOVED_CLOCK} moved from {register} to {SRAM_CLOCK_PIN}")

# Widen one input budget
lines = (views / BUDGET_FILE).read_text().splitlines()
found = [number for number, line in enumerate(lines) if BUDGET_LINE.match(line)]
if len(found) != 1:
    sys.exit(f"make_bad_sdc: {len(found)} vertex input budgets of 20.0 ns in {BUDGET_FILE}, not one")
lines[found[0]] = BUDGET_LINE.sub(rf"\g<1>{BUDGET_NS}\g<2>", lines[found[0]])
(bad / BUDGET_FILE).write_text("\n".join(lines) + "\n")
print(f"make_bad_sdc: {BUDGET_FILE}: vertex inputs' budget 20.0 ns made {BUDGET_NS} ns")
