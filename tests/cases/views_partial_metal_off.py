import pathlib
import re
import sys

views = pathlib.Path(sys.argv[1])
view_name = "nunatak_fw.lef"
pin_name = "clk"

# PIN WITHOUT PARTIAL METAL AREA
view = views / view_name
text = view.read_text()
pin = re.search(rf"^  PIN {pin_name}\n.*?^  END {pin_name}\n", text, re.M | re.S)
if pin is None:
    sys.exit(f"no pin {pin_name} in {view_name}")
cut = re.sub(r"^ +ANTENNAPARTIALMETALAREA .*\n", "", pin.group(), flags=re.M)
if cut == pin.group():
    sys.exit(f"pin {pin_name} has no partial metal area in {view_name}")
view.unlink()
view.write_text(text[:pin.start()] + cut + text[pin.end():])
print(f"{view_name} without the partial metal areas of {pin_name} in {views}")
