"""Writes release 1.0's routed DEF less its four 256x128 data SRAMs, whose view the 1.6 level
does not read: the outline, pins and every other cell stay, and the nets lose their SRAM pins."""
import re
import sys


def fail(message):
    sys.stderr.write(f"frame_def: {message}\n")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: frame_def.py ROUTED.def > FRAME.def")
    with open(sys.argv[1]) as handle:
        text = handle.read()

    macro = re.compile(r"^    - (u_data_store\.u_data[0-3]\.u_macro) fakeram_256x128 [^;]*;\n", re.M)
    names = macro.findall(text)
    if len(names) != 4:
        fail(f"{sys.argv[1]}: {len(names)} fakeram_256x128 components, expected 4")
    text = macro.sub("", text)

    count = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
    if not count:
        fail(f"{sys.argv[1]}: no COMPONENTS section")
    text = text[:count.start()] + f"COMPONENTS {int(count.group(1)) - 4} ;" + text[count.end():]

    connection = re.compile(r" \( u_data_store\.u_data[0-3]\.u_macro [^ )]+ \)")
    text, removed = connection.subn("", text)
    if removed == 0:
        fail(f"{sys.argv[1]}: no net reaches the data SRAMs")
    sys.stdout.write(text)
    sys.stderr.write(f"frame_def: removed {len(names)} data SRAMs and {removed} of their pin connections\n")


main()
