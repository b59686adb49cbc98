import re
import sys
from pathlib import Path

# A copy of the hand-off views with two faults that views_check.py must
# report: the first net of the slow SPEF is left out, and the func SDC names
# an ADC data port that the chip does not have.
source, output = Path(sys.argv[1]), Path(sys.argv[2])
output.mkdir(parents=True, exist_ok=True)
spef = "troon_roc_slow_1p08V_125C.spef"
sdc = "troon_roc_func.sdc"

for path in source.iterdir():
    if path.name not in (spef, sdc):
        (output / path.name).symlink_to(path.resolve())

removed = None
skipping = False
with open(source / spef) as original, open(output / spef, "w") as copy:
    for line in original:
        if removed is None and line.startswith("*D_NET "):
            removed = line.split()[1]
            skipping = True
        if not skipping:
            copy.write(line)
        elif line.startswith("*END"):
            skipping = False
if removed is None:
    sys.exit(f"views-fault: no *D_NET in {source / spef}")

text = (source / sdc).read_text()
text, count = re.subn(r"get_ports \{adc_data\[0\]\}", "get_ports {adc_data[16]}", text, count=1)
if count != 1:
    sys.exit(f"views-fault: no adc_data[0] in {source / sdc}")
(output / sdc).write_text(text)
print(f"views-fault: net {removed} left out of {spef}, adc_data[16] named in {sdc}")
