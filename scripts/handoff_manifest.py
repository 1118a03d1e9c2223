#!/usr/bin/python3
import argparse
import functools
import hashlib
import json
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

CONTENT = [
    ("_ss.lib", "timing model, SS corner"),
    ("_tt.lib", "timing model, TT corner"),
    ("_ff.lib", "timing model, FF corner"),
    (".gds", "layout"),
    (".v", "final netlist"),
    (".lef", "abstract"),
    (".spef", "parasitics"),
]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


@functools.cache
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments, binary=False):
    result = subprocess.run(["git", *arguments], capture_output=True)
    if result.returncode:
        fail(f"git {' '.join(arguments)}: {result.stderr.decode().strip()}")
    return result.stdout if binary else result.stdout.decode()


def copy_mode_sdc(config, level, folder):
    modes = config.get("mode", [])
    if not modes:
        fail(f"the sign-off configuration of {level} names no mode")
    copies = []
    for mode in modes:
        sources = mode.get("sdc", [])
        if not sources:
            fail(f"mode {mode.get('name')} of {level} names no SDC")
        for source in sources:
            if not Path(source).is_file():
                fail(f"missing {source}, the SDC of mode {mode['name']}")
            name = f"{level}.{mode['name']}.sdc" if len(sources) == 1 else f"{mode['name']}.{Path(source).name}"
            shutil.copyfile(source, folder / name)
            copies.append((folder / name, f"constraints, mode {mode['name']}", source))
    return copies


# Every repository file that a stage stamp records must be the commit's own,
# or the views were built from other sources than the commit says.
def check_sources(stamps, commit):
    stamp_files = sorted(stamps.glob("*")) if stamps.is_dir() else []
    stamp_files = [path for path in stamp_files if not path.name.endswith(".new")]
    if not stamp_files:
        fail(f"no stage stamps in {stamps}, so the sources of the views are not known")
    tracked = set(git("ls-files").splitlines())
    recorded = {}
    for stamp in stamp_files:
        for number, line in enumerate(stamp.read_text().splitlines(), 1):
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                fail(f"{stamp} line {number} is not a hash and a path: {line!r}")
            if fields[1] in tracked:
                recorded.setdefault(fields[1], set()).add((stamp.name, fields[0]))
    if not recorded:
        fail(f"the stamps in {stamps} record no file of the repository")
    differing = []
    for path, entries in sorted(recorded.items()):
        committed = hashlib.sha256(git("show", f"{commit}:{path}", binary=True)).hexdigest()
        differing += [f"{path} (stamp {stage})" for stage, digest in sorted(entries) if digest != committed]
    return len(recorded), [stamp.name for stamp in stamp_files], differing


def read_verdict(report_path, config, handed):
    if not report_path.is_file():
        return False, f"not signed off: no sign-off report at {report_path}"
    try:
        report = json.loads(report_path.read_text())
        verdict = report["verdict"]
        not_run = report.get("not_run", [])
        checks = report["checks"]
        inputs = report["inputs"]
    except (ValueError, KeyError) as error:
        return False, f"not signed off: the report {report_path} can't be read ({error})"
    if verdict == "PARTIAL" or not_run:
        left_out = ", ".join(not_run) or "checks left out"
        return False, f"not signed off: the last report is from a partial run (SIGNOFF {verdict}, {left_out})"

    # the verdict holds for the files the run judged, which must be the ones handed off
    gds = config.get("files", {}).get("gds")
    if gds not in inputs:
        return False, f"not signed off: the report does not name the GDS {gds} among its inputs"
    for path, content, source in handed:
        judged = gds if content == "layout" else source
        if judged in inputs and inputs[judged] != sha256(path):
            return False, f"not signed off: the last whole run judged another {judged} than {path.name}"

    failed = sorted(name for name, check in checks.items() if check.get("status") == "fail")
    passed = [name for name, check in checks.items() if check.get("status") == "pass"]
    inapplicable = sorted(name for name, check in checks.items() if check.get("status") == "n/a")
    others = sorted(set(checks) - set(failed) - set(passed) - set(inapplicable))
    summary = f"SIGNOFF {verdict}, {len(passed)} checks passed"
    if inapplicable:
        summary += f", not applicable: {', '.join(inapplicable)}"
    if failed:
        summary += f", failed: {', '.join(failed)}"
    if others:
        return False, f"not signed off: {summary}, status unknown: {', '.join(others)}"
    if verdict != "PASS":
        return False, f"not signed off: {summary}"
    return True, f"signed off: {summary}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--config", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--stamps", required=True, type=Path)
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--allow-unsigned", action="store_true")
    parser.add_argument("--from", dest="sources", nargs="*", default=[])
    parser.add_argument("views", nargs="+", type=Path)
    options = parser.parse_args()

    # an earlier manifest goes first, so that a run stopped by a missing input leaves none
    manifest = options.folder / "MANIFEST.txt"
    manifest.unlink(missing_ok=True)

    for view in options.views:
        if not view.is_file() or view.stat().st_size == 0:
            fail(f"missing or empty view {view}")
    if options.sources and len(options.sources) != len(options.views):
        fail("--from must name one build file for each view")
    if not options.config.is_file():
        fail(f"missing sign-off configuration {options.config}")
    config = tomllib.loads(options.config.read_text())

    handed = []
    for number, view in enumerate(options.views):
        content = next((text for suffix, text in CONTENT if view.name.endswith(suffix)), None)
        if content is None:
            fail(f"no known content for {view}")
        handed.append((view, content, options.sources[number] if options.sources else str(view)))
    handed += copy_mode_sdc(config, options.level, options.folder)

    commit = git("rev-parse", "HEAD").strip()
    changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = "work tree clean" if not changed else f"work tree not clean, {len(changed)} paths changed or untracked"
    count, stages, differing = check_sources(options.stamps, commit)
    signed, verdict = read_verdict(options.report, config, handed)

    lines = [
        f"level      {options.level}",
        f"commit     {commit} ({tree})",
    ]
    if differing:
        lines.append(f"sources    NOT this commit: {len(differing)} of the {count} stamped sources differ")
        lines += [f"           {entry}" for entry in differing]
    else:
        lines.append(f"sources    the {count} repository files recorded by the stamps "
                     f"({', '.join(stages)}) match this commit")
    lines += [
        f"sign-off   {verdict}",
        f"report     {options.report}",
    ]
    if not signed and options.allow_unsigned:
        lines.append("status     NOT SIGNED OFF, handed off with HANDOFF_ALLOW_UNSIGNED=1")
    lines += ["", f"{'file':<28} {'bytes':>11}  {'sha256':<64}  content, from"]
    for path, content, source in handed:
        lines.append(f"{path.name:<28} {path.stat().st_size:>11}  {sha256(path)}  {content}, {source}")

    manifest.write_text("\n".join(lines) + "\n")
    print(f"{manifest}: {verdict}")
    if differing:
        fail(f"{options.level}: the views were built from sources other than commit {commit[:12]}")
    if not signed and not options.allow_unsigned:
        fail(f"{options.level} is {verdict}; HANDOFF_ALLOW_UNSIGNED=1 hands it off anyway")


if __name__ == "__main__":
    main()
