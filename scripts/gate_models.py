#!/usr/bin/env python3
"""Write the file list of a gate-level simulation of routed netlists with the kit's cell models."""
import argparse
import pathlib
import re
import sys

# The kit ships behavioural models for its RVT cells only. The LVT and SLVT cells behave
# alike, so each is simulated by a run-time copy of the RVT model under its own name.
FLAVOURS = ("L", "SL")
PRIMITIVE = re.compile(r"^primitive\b.*?^endprimitive\b", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--out", required=True, help="folder of the copies and the file list")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--sources", nargs="+", required=True, help="netlists, then the testbench")
    args = parser.parse_args()

    stdcell = pathlib.Path(args.platform, "verilog", "stdcell")
    kit = sorted(stdcell.glob("asap7sc7p5t_*_RVT_*.v")) + [stdcell / "empty.v"]
    missing = [str(path) for path in kit[:-1] if not path.is_file()]
    if len(kit) < 6 or missing:
        sys.exit(f"the kit's RVT cell models are not all under {stdcell}")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = list(kit)

    # copies without the primitives, which the RVT files already define
    for path in kit:
        text = PRIMITIVE.sub("", path.read_text())
        for flavour in FLAVOURS:
            copy = out / f"{path.stem}_{flavour}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            files.append(copy)

    files += [pathlib.Path(name) for name in args.models + args.sources]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        sys.exit(f"missing: {' '.join(missing)}")
    (out / "files.f").write_text("".join(f"{path.resolve()}\n" for path in files))
    print(f"{out / 'files.f'}: {len(files)} files")


if __name__ == "__main__":
    main()
