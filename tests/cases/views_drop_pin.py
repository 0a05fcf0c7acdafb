import pathlib
import sys

source = pathlib.Path(sys.argv[1]).resolve()
target = pathlib.Path(sys.argv[2])
view_name = "nunatak_fw_func_fast.lib"
pin_name = 'pin("verdict_valid")'

# LINKED COPY
target.mkdir(parents=True)
for file in source.iterdir():
    if file.name != view_name:
        (target / file.name).symlink_to(file)

# PIN GROUP CUT
text = (source / view_name).read_text()
start = text.index(pin_name)
depth = 0
for end in range(text.index("{", start), len(text)):
    if text[end] == "{":
        depth += 1
    elif text[end] == "}":
        depth -= 1
        if depth == 0:
            break
else:
    sys.exit(f"{pin_name} has no closing brace in {view_name}")
(target / view_name).write_text(text[:start] + text[end + 1:])
print(f"{view_name} without {pin_name} in {target}")
