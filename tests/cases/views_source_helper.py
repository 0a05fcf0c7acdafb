import pathlib
import sys

views = pathlib.Path(sys.argv[1])
view_name = "nunatak_fw_func_slow.sdc"

# HELPER SOURCED AGAIN
view = views / view_name
text = view.read_text()
view.unlink()
view.write_text("source /opt/signoff/sdc.tcl\n" + text)
print(f"{view_name} sources the sign-off helper in {views}")
