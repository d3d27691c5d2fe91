import argparse
import glob
import hashlib
import os
import re
import shlex
import subprocess
import sys
import time

# STAGES
# ORFS variables that name the files each stage reads besides its database.
# Only files inside the project are taken from these, since the kit's own
# files are installed and ORFS already tracks them by date.
COMMON_VARIABLES = ["DESIGN_CONFIG", "SDC_FILE", "LAYER_PARASITICS_FILE"]

STAGE_VARIABLES = {
    "synth": ["VERILOG_FILES", "SYNTH_CANONICALIZE_TCL", "PRE_SYNTH_TCL", "POST_SYNTH_TCL",
              "ADDER_MAP_FILE", "LATCH_MAP_FILE", "SYNTH_NETLIST_FILES"],
    "floorplan": ["MAKE_TRACKS", "FASTROUTE_TCL", "FOOTPRINT_TCL", "IO_CONSTRAINTS",
                  "PRE_FLOORPLAN_TCL", "POST_FLOORPLAN_TCL",
                  "MACRO_PLACEMENT", "MACRO_PLACEMENT_TCL", "MACRO_WRAPPERS",
                  "PRE_MACRO_PLACE_TCL", "POST_MACRO_PLACE_TCL",
                  "TAPCELL_TCL", "PRE_TAPCELL_TCL", "POST_TAPCELL_TCL",
                  "PDN_TCL", "PRE_PDN_TCL", "POST_PDN_TCL"],
    "place": ["PRE_GLOBAL_PLACE_SKIP_IO_TCL", "POST_GLOBAL_PLACE_SKIP_IO_TCL",
              "PRE_IO_PLACEMENT_TCL", "POST_IO_PLACEMENT_TCL",
              "PRE_GLOBAL_PLACE_TCL", "POST_GLOBAL_PLACE_TCL",
              "PRE_RESIZE_TCL", "POST_RESIZE_TCL",
              "PRE_DETAIL_PLACE_TCL", "POST_DETAIL_PLACE_TCL"],
    "cts": ["PRE_CTS_TCL", "POST_CTS_TCL"],
    "route": ["PRE_GLOBAL_ROUTE_TCL", "POST_GLOBAL_ROUTE_TCL",
              "PRE_DETAIL_ROUTE_TCL", "POST_DETAIL_ROUTE_TCL",
              "PRE_FILLCELL_TCL", "POST_FILLCELL_TCL"],
    "final": ["PRE_DENSITY_FILL_TCL", "POST_DENSITY_FILL_TCL",
              "PRE_FINAL_REPORT_TCL", "POST_FINAL_REPORT_TCL"],
}
STAGES = list(STAGE_VARIABLES)
NUMBERS = {stage: index + 1 for index, stage in enumerate(STAGES)}

# Result files in the order ORFS makes them, so that dates set in this order
# satisfy its rules. Entries under logs/ and objects/ name those folders.
RESULTS = {
    "synth": ["clock_period.txt", "1_1_yosys_canonicalize.rtlil", "1_2_yosys.v", "1_2_yosys.sdc",
              "1_synth.odb", "1_synth.sdc"],
    "floorplan": ["2_1_floorplan.odb", "2_1_floorplan.sdc", "2_2_floorplan_macro.odb",
                  "2_3_floorplan_tapcell.odb", "2_4_floorplan_pdn.odb", "2_floorplan.odb",
                  "2_floorplan.sdc"],
    "place": ["3_1_place_gp_skip_io.odb", "3_2_place_iop.odb", "3_3_place_gp.odb",
              "3_4_place_resized.odb", "3_5_place_dp.odb", "3_place.odb", "3_place.sdc"],
    "cts": ["4_1_cts.odb", "4_cts.odb", "4_cts.sdc"],
    "route": ["5_1_grt.odb", "5_1_grt.sdc", "5_2_route.odb", "5_3_fillcell.odb", "5_route.odb",
              "5_route.sdc"],
    "final": ["6_1_fill.odb", "6_1_fill.sdc", "6_final.sdc", "logs/6_report.log", "6_final.odb",
              "6_final.v", "6_final.def", "6_final.spef", "objects/klayout_tech.lef?",
              "objects/klayout.lyt?", "6_1_merged.gds", "6_final.gds"],
}

# Files that a rerun of a stage removes, as the ORFS clean targets do.
CLEAN = {
    "synth": ["results/1_*", "results/clock_period.txt", "results/mem*.json", "reports/synth_*",
              "logs/1_*"],
    "floorplan": ["results/2_*", "reports/2_*", "logs/2_*"],
    "place": ["results/3_*", "reports/3_*", "logs/3_*"],
    "cts": ["results/4_*", "reports/4_*", "logs/4_*"],
    "route": ["results/5_*", "results/route.guide", "results/output_guide.mod",
              "results/updated_clks.sdc", "reports/5_*", "reports/congestion*.rpt", "logs/5_*"],
    "final": ["results/6_*", "reports/6_*", "logs/6_*"],
}

# Command-line settings that only say where the build lives.
LOCATION_SETTINGS = {"WORK_HOME", "DESIGN_CONFIG", "FLOW_WORK"}

SOURCE_LINE = re.compile(r"^\s*(?:log_cmd\s+)?source\s+(.+?)\s*(?:;.*)?$")
ENV_REFERENCE = re.compile(r"\$(?:::)?env\((\w+)\)")
ENV_PATH = re.compile(r"\$(?:::)?env\((\w+)\)(/[\w./-]+)")
SCRIPT_RELATIVE = re.compile(r"^\[file join \[file dirname \[info script\]\] ([\w./-]+)\]$")
PYTHON_IMPORT = re.compile(r"^\s*(?:from\s+(\w+)\s+import|import\s+(\w+))", re.M)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Flow:
    def __init__(self, command):
        self.command = command
        words = command[1:]
        self.settings = {}
        for word in words:
            if re.match(r"^\w+=", word):
                name, value = word.split("=", 1)
                self.settings[name] = value
        self.values = {}
        self.query(["RESULTS_DIR", "LOG_DIR", "REPORTS_DIR", "OBJECTS_DIR", "PROJECT_DIR",
                    "PROJECT_FLOW", "PLATFORM_DIR"] + COMMON_VARIABLES
                   + [name for stage in STAGES for name in STAGE_VARIABLES[stage]])
        self.project = os.path.realpath(self.values["PROJECT_DIR"])
        self.results = self.values["RESULTS_DIR"]
        self.folders = {"results": self.results, "logs": self.values["LOG_DIR"],
                        "reports": self.values["REPORTS_DIR"], "objects": self.values["OBJECTS_DIR"]}

    def query(self, names):
        # Ask ORFS itself, with the stage's own command line, so that the
        # values are the ones that the stage will use.
        names = [name for name in names if name not in self.values]
        if not names:
            return
        options = []
        words = iter(self.command[1:])
        for word in words:
            if word == "-C":
                options += [word, next(words)]
            elif word.startswith("-") or re.match(r"^\w+=", word):
                options.append(word)
        environment = dict(os.environ)
        flags = " " + environment.pop("MAKEFLAGS", "")
        environment.pop("MFLAGS", None)
        if " -- " in flags:
            environment["MAKEFLAGS"] = "-- " + flags.split(" -- ", 1)[1]
        result = subprocess.run([self.command[0], *options] + [f"print-{name}" for name in names],
                                capture_output=True, text=True, env=environment)
        if result.returncode != 0:
            sys.exit(f"stamp: ORFS did not print its variables:\n{result.stderr}")
        for name in names:
            found = re.search(rf"^{name}: ?(.*)$", result.stdout, re.M)
            if found is None:
                sys.exit(f"stamp: ORFS printed no value for {name}")
            self.values[name] = found.group(1).strip()

    def label(self, path):
        real = os.path.realpath(path)
        if real == self.project or real.startswith(self.project + os.sep):
            return os.path.relpath(real, self.project)
        return real

    def inside(self, path):
        return not os.path.isabs(self.label(path))

    def stamp_path(self, stage):
        return os.path.join(self.results, f"{NUMBERS[stage]}_{stage}.stamp")

    # INPUTS
    def inputs(self, stage):
        roots = []
        names = COMMON_VARIABLES + STAGE_VARIABLES[stage]
        for name in names:
            for path in self.values[name].split():
                if not self.inside(path):
                    continue
                if not os.path.isfile(path):
                    sys.exit(f"stamp: {name} names {self.label(path)}, which does not exist")
                roots.append(path)
        constraints = os.path.join(self.project, "constraints")
        if os.path.isdir(constraints):
            for name in sorted(os.listdir(constraints)):
                path = os.path.join(constraints, name)
                if os.path.isfile(path):
                    roots.append(path)

        files = {}
        notes = []
        pending = list(roots)
        while pending:
            path = pending.pop()
            key = self.label(path)
            if key in files:
                continue
            if not os.path.isfile(path):
                sys.exit(f"stamp: {stage} reads {key}, which does not exist")
            files[key] = sha256(path)
            if path.endswith((".tcl", ".sdc")):
                found, unread = self.references(path)
                pending.extend(found)
                notes.extend(f"{key}: {text}" for text in unread)
            elif path.endswith(".py"):
                pending.extend(self.imports(path))
        return files, sorted(set(notes))

    def references(self, path):
        with open(path, errors="replace") as text:
            lines = text.read().splitlines()
        found = []
        unread = []
        for line in lines:
            if line.lstrip().startswith("#"):
                continue
            self.query(ENV_REFERENCE.findall(line))
            for name, tail in ENV_PATH.findall(line):
                target = self.values.get(name, "") + tail
                if os.path.isfile(target) and self.inside(target):
                    found.append(target)
            match = SOURCE_LINE.match(line)
            if not match:
                continue
            argument = match.group(1).strip("\"{}")
            relative = SCRIPT_RELATIVE.match(argument)
            if relative:
                found.append(os.path.join(os.path.dirname(path), relative.group(1)))
                continue
            resolved = ENV_REFERENCE.sub(lambda m: self.values.get(m.group(1), m.group(0)), argument)
            if "$" in resolved or "[" in resolved:
                unread.append(f"not followed: source {argument}")
            elif os.path.isfile(resolved):
                found.append(resolved)
            else:
                unread.append(f"source of a missing file: {resolved}")
        return found, unread

    def imports(self, path):
        with open(path, errors="replace") as text:
            body = text.read()
        found = []
        for first, second in PYTHON_IMPORT.findall(body):
            module = os.path.join(os.path.dirname(path), (first or second) + ".py")
            if os.path.isfile(module):
                found.append(module)
        return found

    def stamp(self, stage):
        files, notes = self.inputs(stage)
        self.input_files = files
        lines = [f"stage {stage}"]
        if stage != STAGES[0]:
            previous = STAGES[STAGES.index(stage) - 1]
            lines.append(f"previous {read_stamp(self.stamp_path(previous)).get('stamp', 'none')}")
        for name, value in sorted(self.settings.items()):
            if name not in LOCATION_SETTINGS:
                for folder in (self.values["PROJECT_DIR"], self.project):
                    value = value.replace(folder.rstrip(os.sep) + os.sep, "")
                lines.append(f"setting {name}={value}")
        for name, value in sorted(overrides().items()):
            if name not in LOCATION_SETTINGS:
                lines.append(f"override {name}={value}")
        for key in sorted(files):
            lines.append(f"file {files[key]} {key}")
        digest = hashlib.sha256("\n".join(lines).encode()).hexdigest()
        return lines + [f"note {note}" for note in notes] + [f"stamp {digest}"]

    # RESULTS
    def result_files(self, stage):
        entries = []
        for entry in RESULTS[stage]:
            optional = entry.endswith("?")
            entry = entry.rstrip("?")
            folder, name = ("results", entry) if "/" not in entry else entry.split("/", 1)
            entries.append((os.path.join(self.folders[folder], name), optional))
        return entries

    def missing(self, stage):
        return [path for path, optional in self.result_files(stage)
                if not optional and not os.path.isfile(path)]

    def set_dates(self, stage, newest_input):
        # Each file a millisecond after the one before it, all after every
        # input and every earlier stage's result, so that ORFS finds the
        # stage up to date.
        paths = [path for path, _ in self.result_files(stage) if os.path.isfile(path)]
        floor = newest_input
        for earlier in STAGES[:STAGES.index(stage)]:
            for path, _ in self.result_files(earlier):
                if os.path.isfile(path):
                    floor = max(floor, os.stat(path).st_mtime_ns)
        step = 1_000_000
        start = max(time.time_ns() - step * len(paths), floor + step)
        for index, path in enumerate(paths):
            moment = start + index * step
            os.utime(path, ns=(moment, moment))

    def clean_from(self, stage):
        removed = 0
        for later in STAGES[STAGES.index(stage):]:
            for pattern in CLEAN[later]:
                folder, name = pattern.split("/", 1)
                for path in glob.glob(os.path.join(self.folders[folder], name)):
                    os.remove(path)
                    removed += 1
        return removed

    def newest_input(self):
        newest = 0
        for key in self.input_files:
            path = key if os.path.isabs(key) else os.path.join(self.project, key)
            newest = max(newest, os.stat(path).st_mtime_ns)
        return newest


def overrides():
    # Variables given on the make command line reach ORFS through MAKEFLAGS.
    flags = " " + os.environ.get("MAKEFLAGS", "")
    if " -- " not in flags:
        return {}
    words = shlex.split(flags.split(" -- ", 1)[1].replace("\\ ", "\0"))
    return dict(word.replace("\0", " ").split("=", 1) for word in words if "=" in word)


def read_stamp(path):
    if not os.path.isfile(path):
        return parse([])
    with open(path) as text:
        return parse(text.read().splitlines())


def differences(old, new):
    if not old["lines"]:
        return ["no stamp from an earlier run"]
    reasons = []
    old_files, new_files = old["files"], new["files"]
    for key in sorted(set(old_files) | set(new_files)):
        if key not in old_files:
            reasons.append(f"new input {key}")
        elif key not in new_files:
            reasons.append(f"input no longer read: {key}")
        elif old_files[key] != new_files[key]:
            reasons.append(f"content changed: {key}")
    if old.get("previous") != new.get("previous"):
        reasons.append("the previous stage was redone")
    changed = [line for line in set(old["lines"]) ^ set(new["lines"])
               if line.startswith(("setting", "override"))]
    for line in sorted(changed):
        reasons.append(f"{'now' if line in new['lines'] else 'was'}: {line}")
    return reasons or ["stamp differs"]


def parse(lines):
    fields = {"files": {}, "lines": lines}
    for line in lines:
        kind, _, rest = line.partition(" ")
        if kind == "file":
            digest, _, key = rest.partition(" ")
            fields["files"][key] = digest
        elif kind in ("stamp", "previous"):
            fields[kind] = rest
    return fields


def write(path, lines):
    with open(path + ".tmp", "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(path + ".tmp", path)


def main():
    parser = argparse.ArgumentParser(description="Content stamps for the ORFS stages")
    parser.add_argument("action", choices=["run", "adopt", "show"])
    parser.add_argument("stage", choices=STAGES)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("stamp: no ORFS command after --")

    flow = Flow(command)
    stage = args.stage
    path = flow.stamp_path(stage)
    lines = flow.stamp(stage)
    new = parse(lines)
    old = read_stamp(path)
    missing = flow.missing(stage)

    if args.action == "show":
        print("\n".join(lines))
        return 0

    if args.action == "adopt":
        if missing:
            sys.exit(f"stamp: {stage} has no results to adopt ({flow.label(missing[0])} is missing)")
        write(path, lines)
        flow.set_dates(stage, flow.newest_input())
        print(f"stamp: {stage} results taken as made from the present inputs")
        return 0

    if old.get("stamp") == new["stamp"] and not missing:
        flow.set_dates(stage, flow.newest_input())
        print(f"stamp: {stage} is up to date ({len(new['files'])} inputs unchanged), ORFS not run")
        return 0

    reasons = differences(old, new) if old.get("stamp") != new["stamp"] else []
    if missing and old["lines"]:
        reasons.append(f"{len(missing)} result files missing, first {flow.label(missing[0])}")
    print(f"stamp: {stage} is redone from here on, because:")
    for reason in reasons[:20]:
        print(f"  {reason}")
    if len(reasons) > 20:
        print(f"  and {len(reasons) - 20} more")
    removed = flow.clean_from(stage)
    print(f"stamp: removed {removed} files of {stage} and later stages")

    started = time.time()
    status = subprocess.run(command).returncode
    if status != 0:
        print(f"stamp: {stage} failed with status {status}, no stamp written")
        return status
    missing = flow.missing(stage)
    if missing:
        print(f"stamp: {stage} ran but {flow.label(missing[0])} is missing, no stamp written")
        return 1
    write(path, lines)
    print(f"stamp: {stage} done in {time.time() - started:.0f} s, stamp written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
