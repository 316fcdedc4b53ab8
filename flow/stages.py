#!/usr/bin/env python3
"""Redo a flow stage when the content of its inputs changes, whatever their dates.

The flow's make rules compare dates and see only the RTL and the SDC. Each stage here gets a
hash of its own inputs and of the stage before it. 'prepare' runs ahead of the flow up to a
stage: each stage up to it whose hash matches its stamp has its inputs dated back to the
epoch, so that a fresh checkout reruns nothing, and the first one that differs is removed with
every later stage. Stages after the one asked for are left alone. 'record' runs after the flow
and stamps each stage that has its result.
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
    "synth": ["rtl/*.sv", "constraints/func.sdc"],
    "floorplan": ["flow/floorplan.tcl", "flow/pin_place.tcl", "flow/scan_swap.tcl",
                  "flow/macro_place.tcl", "flow/pdn.tcl"],
    "place": ["flow/scan_stitch.tcl", "flow/post_place.tcl"],
    "cts": ["flow/pre_cts.tcl", "flow/post_cts.tcl", "constraints/scan_shift.sdc",
            "/opt/signoff/sdc.tcl"],
    "route": [],
    "finish": ["flow/final_report.tcl"],
}
# Sections of flow/config.mk, by their heading comment
SECTIONS = {"sources": "synth", "SRAM views": "synth", "libraries and corners": "synth",
            "synthesis": "synth", "floorplan, macros, pins and power grid": "floorplan",
            "placement": "place", "clock tree": "cts", "routing": "route", "finish": "finish"}


def input_files(stage):
    paths = []
    for pattern in FILES[stage]:
        found = sorted(glob.glob(pattern if os.path.isabs(pattern) else os.path.join(ROOT, pattern)))
        if not found:
            sys.exit(f"stages: no file matches {pattern}")
        paths += found
    return paths


def config_text():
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
    return {stage: "".join(lines) for stage, lines in text.items()}


def stage_hashes():
    config = config_text()
    hashes = {}
    previous = ""
    for stage in STAGES:
        digest = hashlib.sha256(previous.encode())
        digest.update(config[stage].encode())
        for path in input_files(stage):
            digest.update(path.replace(ROOT, "").encode())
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


def prepare(results, last):
    hashes = stage_hashes()
    for index, stage in enumerate(STAGES[:STAGES.index(last) + 1]):
        if read_stamp(results, stage) == hashes[stage]:
            for path in input_files(stage):
                if path.startswith(ROOT):
                    os.utime(path, (0, 0))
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


def record(results, last):
    hashes = stage_hashes()
    os.makedirs(os.path.join(results, "stamps"), exist_ok=True)
    for stage in STAGES[:STAGES.index(last) + 1]:
        if not os.path.isfile(os.path.join(results, RESULT[stage])):
            sys.exit(f"stages: {stage} has no result {RESULT[stage]}")
        with open(stamp_path(results, stage), "w") as handle:
            handle.write(hashes[stage] + "\n")
    print(f"stages: stamped up to {last}")


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("prepare", "record"):
        sys.exit("usage: stages.py prepare|record RESULTS STAGE")
    if sys.argv[1] == "prepare":
        prepare(sys.argv[2], sys.argv[3])
    else:
        record(sys.argv[2], sys.argv[3])


if __name__ == "__main__":
    main()
