"""Compare the ECO's [frozen] exceptions of a build with the committed ones.

eco/edit.tcl writes the cells that it removed from the routed top as
[frozen] exceptions (build/decoder_top-eco1/frozen.toml), and make
eco1-signoff gives that list to the sign-off run. The committed list
(signoff/decoder_top-eco1.frozen.toml) is the one of the recorded build.

Names that the top's synthesis gave (cells of build/decoder_top/1_synth.v)
repeat in every build, since synthesis does, so they must be the same in
both lists: a change in them means the edit removed other logic. Names that
the base flow's repair gave (wire*, hold* and the like) follow the routed
top that the build made, and two clean builds can differ there; those are
printed, not judged. The exit status is 1 if a synthesis name differs, and
2 if a file is missing or holds no list.
"""
import argparse
import re
import sys
import tomllib


def except_list(path):
    try:
        with open(path, "rb") as handle:
            data = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        print(f"frozen names: {path}: {error}")
        sys.exit(2)
    names = data.get("frozen", {}).get("except")
    if not isinstance(names, list) or not names:
        print(f"frozen names: {path} holds no [frozen] except list")
        sys.exit(2)
    return set(names)


def synthesis_cells(path):
    cells = set()
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*\S+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$", line)
                if match:
                    cells.add(match.group(1).lstrip("\\"))
    except OSError as error:
        print(f"frozen names: {path}: {error}")
        sys.exit(2)
    if not cells:
        print(f"frozen names: no cell read from {path}")
        sys.exit(2)
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True, help="the build's frozen.toml")
    parser.add_argument("--committed", required=True, help="the committed frozen.toml")
    parser.add_argument("--synth", required=True, help="the top's synthesized netlist")
    args = parser.parse_args()

    build = except_list(args.build)
    committed = except_list(args.committed)
    synthesized = synthesis_cells(args.synth)

    def split(names):
        return {n for n in names if n in synthesized}, {n for n in names if n not in synthesized}

    build_synth, build_repair = split(build)
    committed_synth, committed_repair = split(committed)
    print(f"frozen names: build {len(build)} ({len(build_synth)} from synthesis, {len(build_repair)} from repair), "
          f"committed {len(committed)} ({len(committed_synth)} from synthesis, {len(committed_repair)} from repair)")
    for name in sorted(build_repair - committed_repair):
        print(f"frozen names: repair cell only in the build's list: {name}")
    for name in sorted(committed_repair - build_repair):
        print(f"frozen names: repair cell only in the committed list: {name}")
    differ = sorted(build_synth ^ committed_synth)
    for name in differ:
        side = "build's" if name in build_synth else "committed"
        print(f"frozen names: FAIL synthesis cell only in the {side} list: {name}")
    if differ:
        print(f"frozen names: FAIL, {len(differ)} synthesis names differ")
        return 1
    print("frozen names: pass, the synthesis names are the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
