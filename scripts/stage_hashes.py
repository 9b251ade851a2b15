#!/usr/bin/env python3
# sha256 of each stage's files in the level folders given
import hashlib
import pathlib
import struct
import sys

named = ["1_synth.v", "4_place.def", "final.def", "final.v", "final.gds"]
patterns = ["*.odb", "*.spef"]


def spef_without_date(data):
    return b"".join(line for line in data.splitlines(keepends=True) if not line.startswith(b"*DATE"))


# GDS records are a 16-bit length, a type byte and a data type byte. BGNLIB
# (1) and BGNSTR (5) hold twelve 16-bit date fields, which are cleared.
def gds_without_dates(data):
    cleared = bytearray(data)
    position = 0
    while position + 4 <= len(cleared):
        length, record = struct.unpack(">HB", cleared[position:position + 3])
        if record in (1, 5):
            cleared[position + 4:position + 28] = bytes(24)
        if length < 4:
            break
        position += length
    return bytes(cleared)


undated = {".spef": spef_without_date, ".gds": gds_without_dates}

# FOLDER alone expects every stage file of a level; FOLDER:NAME,NAME expects
# only those named files, as for the ECO's folders, which start from a
# routed database and hold no synthesis or placement of their own
rows = []
missing = []
for argument in sys.argv[1:]:
    folder, _, names = argument.partition(":")
    folder = pathlib.Path(folder)
    files = {folder / name for name in (names.split(",") if names else named)}
    for pattern in patterns:
        files.update(folder.glob(pattern))
    for path in sorted(files):
        if not path.exists():
            missing.append(str(path))
            continue
        data = path.read_bytes()
        without = undated.get(path.suffix)
        rows.append((str(path), hashlib.sha256(data).hexdigest(),
                     hashlib.sha256(without(data)).hexdigest() if without else "-"))

width = max(len(row[0]) for row in rows) if rows else 4
print("%-*s  %-64s  %s" % (width, "file", "sha256", "sha256 without dates (SPEF *DATE, GDS BGNLIB and BGNSTR)"))
for row in rows:
    print("%-*s  %s  %s" % (width, *row))
for path in missing:
    print("%-*s  missing" % (width, path))
sys.exit(1 if missing else 0)
