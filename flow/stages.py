#!/usr/bin/env python3
"""Redo a flow stage when the content of its inputs changes, whatever their dates.

The flow's make rules compare dates and see only the RTL and the SDC. Each stage here gets a
hash of its own inputs and of the stage before it. 'prepare' runs ahead of the flow up to a
stage: each stage up to it whose hash matches its stamp has its inputs dated back to the
epoch, so that a fresh checkout reruns nothing, and the first one that differs is removed with
every later stage. Stages after the one asked for are left alone. 'record' runs after the flow
and stamps each stage that has its result.

A variant other than base runs only the flow's do- targets, which never look at dates. Its
inputs are left undated, and a stage whose result is missing is redone with every later one.
The settings that such a variant gives on the flow's command line are hashed with the stage
that first reads them.
"""
import glob
import hashlib
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
STAGES = ["synth", "floorplan", "place", "cts", "route", "finish"]
PREFIX = {"synth": "1_", "floorplan": "2_", "place": "3_", "cts": "4_", "route": "5_", "finish": "6_"}
RESULT = {"synth": "1_synth.odb", "floorplan": "2_floorplan.odb", "place": "3_place.odb",
          "cts": "4_cts.odb", "route": "5_route.odb", "finish": "6_final.odb"}
OTHER_RESULTS = {"place": ["scan_chains.txt"], "route": ["route.guide"], "synth": ["clock_period.txt", "mem.json"]}
FILES = {
    "synth": ["rtl/*.sv", "constraints/release_1_0/func.sdc"],
    "floorplan": ["flow/floorplan.tcl", "flow/pin_place.tcl", "flow/scan_swap.tcl",
                  "flow/macro_place.tcl", "flow/pdn.tcl"],
    "place": ["flow/scan_stitch.tcl", "flow/post_place.tcl"],
    "cts": ["flow/pre_cts.tcl", "flow/post_cts.tcl", "constraints/release_1_0/scan_shift.sdc",
            "/opt/signoff/sdc.tcl"],
    "route": [],
    "finish": ["flow/final_report.tcl"],
}
# Release 1.2 starts from a copy of release 1.1's synthesis, whose stamp holds the hash of
# its RTL and settings, and replaces three of release 1.0's hooks. {results} is the folder of
# every variant's results.
CLOCK_TREE_FILES = dict(FILES)
CLOCK_TREE_FILES.update({
    "synth": ["{results}/neutral_thresholds/stamp"],
    "place": FILES["place"] + ["flow/clock_tree/plan.tcl"],
    "cts": ["flow/clock_tree/build.tcl", "flow/clock_tree/post_cts.tcl", "flow/clock_tree/branches.tcl", "constraints/*.sdc",
            "/opt/signoff/sdc.tcl"],
})
VARIANTS = {"base": FILES, "clock_tree": CLOCK_TREE_FILES}
# Settings on a variant's flow command line, by the stage that first reads them
SETTING_STAGE = {"NUM_CORES": "floorplan", "POST_GLOBAL_PLACE_TCL": "place", "PRE_CTS_TCL": "cts",
                 "POST_CTS_TCL": "cts"}
# Sections of flow/config.mk, by their heading comment
SECTIONS = {"sources": "synth", "SRAM views": "synth", "libraries and corners": "synth",
            "synthesis": "synth", "floorplan, macros, pins and power grid": "floorplan",
            "placement": "place", "clock tree": "cts", "routing": "route", "finish": "finish"}


# Each file is hashed under its name in the checkout or in the results, so that a build of
# the same commit elsewhere matches.
def input_files(stage, variant="base", results=""):
    every_variant = os.path.dirname(os.path.abspath(results))
    files = []
    for pattern in VARIANTS[variant][stage]:
        in_results = pattern.startswith("{results}")
        pattern = pattern.format(results=every_variant)
        found = sorted(glob.glob(pattern if os.path.isabs(pattern) else os.path.join(ROOT, pattern)))
        if not found:
            sys.exit(f"stages: no file matches {pattern}")
        for path in found:
            name = "{results}" + path[len(every_variant):] if in_results else path.replace(ROOT, "")
            files.append((name, path))
    return files


def config_text(settings=()):
    text = {stage: [] for stage in STAGES}
    stage = "synth"
    with open(os.path.join(ROOT, "flow/config.mk")) as config:
        for line in config:
            heading = line[2:].strip() if line.startswith("# ") else None
            if heading in SECTIONS:
                stage = SECTIONS[heading]
            text[stage].append(line)
    with open(os.path.join(ROOT, "flow/flow.mk")) as flow:
        text["synth"] += [line for line in flow if line.startswith("FLOW_DONT_USE")]
    for setting in settings:
        name, _, value = setting.partition("=")
        if name not in SETTING_STAGE:
            sys.exit(f"stages: no stage reads the setting {name}")
        text[SETTING_STAGE[name]].append(f"{name} = {value.replace(ROOT, '')}\n")
    return {stage: "".join(lines) for stage, lines in text.items()}


def stage_hashes(last, variant="base", settings=(), results=""):
    config = config_text(settings)
    hashes = {}
    previous = ""
    for stage in STAGES[:STAGES.index(last) + 1]:
        digest = hashlib.sha256(previous.encode())
        digest.update(config[stage].encode())
        for name, path in input_files(stage, variant, results):
            digest.update(name.encode())
            with open(path, "rb") as handle:
                digest.update(handle.read())
        previous = digest.hexdigest()
        hashes[stage] = previous
    return hashes


def stamp_path(results, stage):
    return os.path.join(results, "stamps", stage)


def read_stamp(results, stage):
    try:
        with open(stamp_path(results, stage)) as handle:
            return handle.read().strip()
    except FileNotFoundError:
        return None


def prepare(results, last, variant="base", settings=()):
    hashes = stage_hashes(last, variant, settings, results)
    dated = variant == "base"
    for index, stage in enumerate(STAGES[:STAGES.index(last) + 1]):
        matches = read_stamp(results, stage) == hashes[stage]
        if matches and dated:
            for name, path in input_files(stage, variant, results):
                if path.startswith(ROOT):
                    os.utime(path, (0, 0))
            continue
        if matches and os.path.isfile(os.path.join(results, RESULT[stage])):
            continue
        removed = 0
        for later in STAGES[index:]:
            names = glob.glob(os.path.join(results, PREFIX[later] + "*"))
            names += [os.path.join(results, name) for name in OTHER_RESULTS.get(later, [])]
            for name in names:
                if os.path.isfile(name):
                    os.remove(name)
                    removed += 1
            if os.path.exists(stamp_path(results, later)):
                os.remove(stamp_path(results, later))
        print(f"stages: {stage} and later are redone ({removed} results removed)")
        return
    print(f"stages: every stage up to {last} matches its inputs")


def record(results, last, variant="base", settings=()):
    hashes = stage_hashes(last, variant, settings, results)
    os.makedirs(os.path.join(results, "stamps"), exist_ok=True)
    for stage in STAGES[:STAGES.index(last) + 1]:
        if not os.path.isfile(os.path.join(results, RESULT[stage])):
            sys.exit(f"stages: {stage} has no result {RESULT[stage]}")
        with open(stamp_path(results, stage), "w") as handle:
            handle.write(hashes[stage] + "\n")
    print(f"stages: stamped up to {last}")


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("prepare", "record") or sys.argv[3] not in STAGES:
        sys.exit("usage: stages.py prepare|record RESULTS STAGE [VARIANT [NAME=VALUE ...]]")
    variant = sys.argv[4] if len(sys.argv) > 4 else "base"
    if variant not in VARIANTS:
        sys.exit(f"stages: no input table for the variant {variant}")
    if sys.argv[1] == "prepare":
        prepare(sys.argv[2], sys.argv[3], variant, sys.argv[5:])
    else:
        record(sys.argv[2], sys.argv[3], variant, sys.argv[5:])


if __name__ == "__main__":
    main()
