import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

LEVELS = ("rhc_lane", "rhc_coarse", "kalausi_rhc")
FAILING = {"fail", "open"}
PASSING = {"pass", "n/a", "na", "skip", "not applicable"}

# An item that lists its objects, perhaps only the first few:
# "9 of 10143 loaded nets have ... (unrouted or open?): a, b, c and 6 more"
LISTED = re.compile(r"^(?P<count>\d+) of \d+ (loaded )?(?P<what>nets|pins)[^:]*:\s*(?P<names>.+)$")
MORE = re.compile(r"^(?P<last>.*?) and (?P<more>\d+) more\b.*$")
# An item that gives its count and worst pin: "1 pins over; worst wire2576/A 0.3345 ns (at most 0.32)"
OVER = re.compile(r"^(?P<count>\d+) (?P<what>pins|nets) over; worst (?P<worst>\S+) .*$")
# An item that gives its worst object and a count: "66.5 ps (at most 60), PIN; 12 of 6761 pins over"
COUNTED = re.compile(r"^.*?, (?P<worst>\S+); (?P<count>\d+) of \d+ (?P<what>[a-z ]+) over$")


class ScopeError(Exception):
    pass


def read_rows(path):
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) != 2:
            raise ScopeError(f"{path}:{number}: a row needs a key and a reason")
        rows.append((number, fields[0], fields[1]))
    return rows


def read_items(report_dir, level):
    path = report_dir / level / "report.json"
    if not path.is_file():
        raise ScopeError(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise ScopeError(f"{path}: {error}")
    checks = report.get("checks")
    if not isinstance(checks, dict) or not checks:
        raise ScopeError(f"{path}: no checks")
    items = []
    for check, body in checks.items():
        for item in body.get("items", []):
            status = str(item.get("status", "")).lower()
            if status not in FAILING and status not in PASSING:
                raise ScopeError(f"{path}: item {check}/{item.get('name')} has status {status!r}")
            items.append((check, str(item.get("name", "")), status, str(item.get("text", ""))))
    return items


def named(reason, name):
    return re.search(r"(?<![\w\[\]./$])" + re.escape(name) + r"(?![\w\[\]])", reason) is not None


# A level's verdict at the top: "levels/rhc_lane: build/signoff/rhc_lane/report.json says FAIL"
LEVEL_VERDICT = re.compile(r"^\S+/(?P<level>\w+)/report\.json says (?P<verdict>FAIL|OPEN)$")


def count_stated(reason, count, what):
    return re.search(r"\b" + str(count) + r" (loaded )?" + what.rstrip("s") + r"s?\b", reason) is not None


# A shortened list is judged by the names it gives and by its count, which the reason must state.
def judge_item(reason, text):
    listed = LISTED.match(text)
    if listed:
        names = [name.strip() for name in listed.group("names").split(",") if name.strip()]
        count = int(listed.group("count"))
        problems = []
        more = MORE.match(names[-1]) if names else None
        if more:
            names[-1] = more.group("last").strip()
            if not count_stated(reason, count, listed.group("what")):
                problems.append(f"{count} {listed.group('what')}, a count that the reason does not state")
        elif len(names) < count:
            problems.append(f"lists {len(names)} of its {count} objects, so the rest cannot be told")
        return problems + [f"{name} is not named" for name in names if not named(reason, name)]
    over = OVER.match(text)
    if over:
        problems = []
        if not named(reason, over.group("worst")):
            problems.append(f"worst object {over.group('worst')} is not named")
        if not count_stated(reason, int(over.group("count")), over.group("what")):
            problems.append(f"{over.group('count')} {over.group('what')} over, a count that the reason does not state")
        return problems
    counted = COUNTED.match(text)
    if counted:
        problems = []
        if not named(reason, counted.group("worst")):
            problems.append(f"worst object {counted.group('worst')} is not named")
        stated = re.search(r"\b" + counted.group("count") + r" of ", reason.replace(",", ""))
        if not stated:
            problems.append(f"{counted.group('count')} {counted.group('what')} over, a count that the reason does not state")
        return problems
    # OPEN means that every miss of the level stands under a row of its own, judged there.
    verdict = LEVEL_VERDICT.match(text)
    if verdict:
        if verdict.group("verdict") == "OPEN":
            return []
        return [f"{verdict.group('level')} has a miss that none of its own rows names"]
    return [f"cannot read what it covers from {text!r}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--reports", type=Path, default=Path("build/signoff"))
    arguments = parser.parse_args()

    failed = 0
    rows_judged = 0
    try:
        rows = read_rows(arguments.pending)
        reports = {}
        for number, key, reason in rows:
            parts = key.split(":")
            if len(parts) < 2:
                continue
            rows_judged += 1
            level_glob, check_glob = parts[0], parts[1]
            item_glob = parts[2] if len(parts) > 2 else "*"
            covered = 0
            problems = 0
            for level in [level for level in LEVELS if fnmatch.fnmatchcase(level, level_glob)]:
                if level not in reports:
                    reports[level] = read_items(arguments.reports, level)
                for check, name, status, text in reports[level]:
                    if status not in FAILING or not fnmatch.fnmatchcase(check, check_glob) \
                            or not fnmatch.fnmatchcase(name, item_glob):
                        continue
                    covered += 1
                    for problem in judge_item(reason, text):
                        print(f"pending scope: FAIL {key} (row {number}) covers {level} {check}/{name}, where {problem}")
                        problems += 1
            failed += problems
            if covered == 0:
                print(f"pending scope: FAIL {key} (row {number}) covers no failing item, so its miss is gone")
                failed += 1
            elif problems == 0:
                print(f"pending scope: {key} covers {covered} failing items, each within what its reason names")
    except ScopeError as error:
        print(f"pending scope: FAIL, {error}")
        return 1
    print(f"pending scope: {rows_judged} rows of sign-off items, {failed} problems {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
