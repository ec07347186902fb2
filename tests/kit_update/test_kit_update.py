#!/usr/bin/env python3
"""Test of scripts/kit_update.py: bad platforms and outputs must fail, and the installed kit must
give a platform without banned cells and with 1.1 times the capacitance of M1 to M7."""
import argparse
import gzip
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))
from cell_counts import banned  # noqa: E402

SCRIPT = ROOT / "scripts" / "kit_update.py"
LAYERS = [f"M{number}" for number in range(1, 8)]
SCALE = 1.1
failures = []


def check(condition, message):
    print(("pass " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def run_update(kit, out, *options):
    command = [sys.executable, str(SCRIPT), "--kit", str(kit), "--out", str(out), *options]
    return subprocess.run(command, capture_output=True, text=True)


def symlink_copy(kit, copy):
    if copy.exists():
        shutil.rmtree(copy)
    for folder, _, names in os.walk(kit):
        target = copy / pathlib.Path(folder).relative_to(kit)
        target.mkdir(parents=True, exist_ok=True)
        for name in names:
            (target / name).symlink_to(os.path.abspath(os.path.join(folder, name)))
    return copy


def expect_failure(name, result, out, words):
    lines = result.stderr.strip().splitlines()
    check(result.returncode != 0 and len(lines) == 1 and words in result.stderr and not out.exists(),
          f"{name}: exit {result.returncode}, {result.stderr.strip()!r}")
    # an output that a faulty run left in the test's own folder would fail the cases after it
    if out.exists() and out.parent.name == "out":
        shutil.rmtree(out.parent)


# views of a platform

def read(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rb") as stream:
            return stream.read().decode("latin-1")
    return path.read_text(encoding="latin-1")


def cell_views(platform):
    views = {}
    for path in sorted(platform.glob("lib/NLDM/asap7sc7p5t_*.lib*")):
        views[str(path.relative_to(platform))] = re.findall(r'^\s*cell\s*\(\s*"?([^"\s)]+)', read(path), re.M)
    for path in sorted(platform.glob("lef/asap7sc7p5t_*.lef")):
        views[str(path.relative_to(platform))] = re.findall(r"^MACRO\s+(\S+)", read(path), re.M)
    return views


def capacitance_lines(text):
    values = {}
    for line in text.splitlines():
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s.*-capacitance\s+(\S+)", line)
        if match:
            values[match[1]] = float(match[2])
        match = re.match(r"\s*set_wire_rc\s+-(signal|clock)\s.*-capacitance\s+(\S+)", line)
        if match:
            values[match[1]] = float(match[2])
    return values


def rules_values(text):
    """(section, row) -> fields of each table row, with the section's metal number."""
    values = {}
    section = None
    row = 0
    for line in text.splitlines():
        fields = line.split()
        if fields[:1] == ["Metal"]:
            section = " ".join(fields)
            row = 0
        elif len(fields) == 4 and section and re.match(r"^[-\d.]", fields[0]):
            values[(section, row)] = [float(field) for field in fields]
            row += 1
    return values


def check_platform(installed, updated, changes_file):
    """Compare an updated platform with the installed one. Returns the number of faults."""
    faults = []

    before = cell_views(installed)
    after = cell_views(updated)
    left = sorted({cell for cells in after.values() for cell in cells if banned(cell)})
    if left:
        faults.append(f"banned cells left in the output, such as {left[0]}")
    removed = []
    for name, cells in before.items():
        kept = [cell for cell in cells if not banned(cell)]
        if after.get(name) != kept:
            faults.append(f"{name} does not hold exactly the cells of the kit less the banned ones")
        removed += [(cell, name) for cell in cells if banned(cell)]
    if not removed:
        faults.append("the installed kit has no banned cell to remove")

    old = capacitance_lines((installed / "setRC.tcl").read_text())
    new = capacitance_lines((updated / "setRC.tcl").read_text())
    for key in LAYERS + ["signal", "clock"]:
        if key not in old or abs(new.get(key, 0.0) - SCALE * old[key]) > 1e-9 * old[key]:
            faults.append(f"setRC.tcl capacitance of {key} is {new.get(key)}, not {SCALE} times {old.get(key)}")
    for key in set(old) - set(LAYERS) - {"signal", "clock"}:
        if new.get(key) != old[key]:
            faults.append(f"setRC.tcl capacitance of {key} changed")
    resistance = re.compile(r"-resistance\s+(\S+)")
    if resistance.findall((installed / "setRC.tcl").read_text()) != resistance.findall((updated / "setRC.tcl").read_text()):
        faults.append("setRC.tcl resistances changed")

    old = rules_values((installed / "rcx_patterns.rules").read_text())
    new = rules_values((updated / "rcx_patterns.rules").read_text())
    if set(old) != set(new):
        faults.append("rcx_patterns.rules has other tables than the kit's")
    scaled_rows = 0
    for key, fields in old.items():
        metal = int(key[0].split()[1])
        capacitance = 1 <= metal <= 7 and "RESOVER" not in key[0]
        expected = [fields[0], fields[1] * SCALE, fields[2] * SCALE, fields[3]] if capacitance else fields
        scaled_rows += capacitance
        if any(abs(a - b) > 1e-7 * abs(b) for a, b in zip(new.get(key, []), expected)) or len(new.get(key, [])) != 4:
            faults.append(f"rcx_patterns.rules {key[0]} row {key[1]} is {new.get(key)}, not {expected}")
            break
    if not scaled_rows:
        faults.append("rcx_patterns.rules has no capacitance table of M1 to M7")

    listed = []
    if changes_file.is_file():
        listed = re.findall(r"^(\S+_ASAP7_75t_\S+)\s+(\S+)$", changes_file.read_text(), re.M)
    if sorted(listed) != sorted(removed):
        faults.append(f"the changes list names {len(listed)} removed cells, not {len(removed)}")

    for fault in faults[:5]:
        print(f"     {fault}")
    return len(faults)


def read_in_openroad(openroad, platform, log):
    environment = dict(os.environ, PLATFORM_DIR=str(platform))
    command = [openroad, "-no_init", "-threads", "1", "-exit", str(ROOT / "tests" / "kit_update" / "read_kit.tcl")]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    messages = set()
    for line in (result.stdout + result.stderr).splitlines():
        if "WARNING" in line or "ERROR" in line:
            messages.add(re.sub(r"line \d+", "line N", line.replace(str(platform), "PLATFORM")))
    masters = re.search(r"^read \d+ Liberty files and (\d+) masters", result.stdout, re.M)
    return result.returncode, messages, int(masters[1]) if masters else None


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", default=os.path.join(flow_home, "platforms", "asap7"))
    parser.add_argument("--work", default="build/kit-test")
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    kit = pathlib.Path(args.kit).resolve()
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    out = work / "out" / "asap7"
    if out.parent.exists():
        shutil.rmtree(out.parent)

    # bad platforms
    bad = symlink_copy(kit, work / "no_liberty")
    (bad / "lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz").unlink()
    expect_failure("missing Liberty file", run_update(bad, out), out, "no Liberty file of AO LVT cells at SS")

    bad = symlink_copy(kit, work / "no_lef")
    (bad / "lef/asap7sc7p5t_28_SL_1x_220121a.lef").unlink()
    expect_failure("missing cell LEF", run_update(bad, out), out, "SLVT cells but no LEF")

    bad = symlink_copy(kit, work / "no_rcx")
    (bad / "rcx_patterns.rules").unlink()
    expect_failure("missing extraction rules", run_update(bad, out), out, "no rcx_patterns.rules")

    bad = symlink_copy(kit, work / "no_m7_rc")
    text = (kit / "setRC.tcl").read_text()
    (bad / "setRC.tcl").unlink()
    (bad / "setRC.tcl").write_text(re.sub(r"^set_layer_rc -layer M7 .*\n", "", text, flags=re.M))
    expect_failure("layer without a rule", run_update(bad, out), out, "layer M7 matches no rule in setRC.tcl")

    # bad runs on the installed kit
    expect_failure("ban that matches nothing", run_update(kit, out, "--ban", "NAND9*"), out, "matches no cell")
    expect_failure("layer that the kit lacks", run_update(kit, out, "--layers", "M1", "M12"), out, "layer M12")
    inside_kit = kit / "updated"
    expect_failure("output in the installed kit", run_update(kit, inside_kit), inside_kit, "installed kit")
    inside_repository = ROOT / "rtl" / "kit"
    expect_failure("output in the repository", run_update(kit, inside_repository), inside_repository, "repository")

    # the checks below must find the installed kit unchanged
    faults = check_platform(kit, kit, work / "none.txt")
    check(faults > 0, f"the platform check finds {faults} faults in the installed kit taken as output")

    # the installed kit
    result = run_update(kit, out)
    check(result.returncode == 0 and out.is_dir(), f"update of the installed kit: exit {result.returncode} {result.stderr.strip()}")
    if result.returncode == 0:
        faults = check_platform(kit, out, out.parent / "changes.txt")
        check(faults == 0, f"updated platform against the installed one: {faults} faults")

        status, installed_messages, installed_masters = read_in_openroad(args.openroad, kit, work / "read_installed.log")
        check(status == 0 and installed_masters, f"OpenROAD reads the installed kit: exit {status}")
        status, messages, masters = read_in_openroad(args.openroad, out, work / "read_updated.log")
        new = sorted(messages - installed_messages)
        check(status == 0 and not new, f"OpenROAD reads the updated kit: exit {status}, {len(new)} new messages {new[:2]}")
        removed = len({cell for cells in cell_views(kit).values() for cell in cells if banned(cell)})
        check(masters == (installed_masters or 0) - removed,
              f"OpenROAD finds {masters} masters with Liberty views, the kit's {installed_masters} less {removed}")

    print(f"kit update test: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
