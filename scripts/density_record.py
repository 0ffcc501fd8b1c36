#!/usr/bin/env python3
# Density record of the filled block

import argparse
import json
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path


def fail(message):
    print(f"density-record: FAIL {message}")
    sys.exit(1)


# Rule names of the density deck and what each one measures
def rule_kind(rule):
    if rule.startswith("Slt.i_"):
        return "slit"
    if re.fullmatch(r"AFil\.g[23]|M\dFil\.[hk]", rule):
        return "window"
    if re.fullmatch(r"AFil\.g1?|GFil\.g|M\d\.[jk]|TM[12]\.[cd]|LBE\.i", rule):
        return "global"
    return None


def rule_layer(rule):
    match = re.match(r"(AFil|GFil|M(\d)Fil|M(\d)\.|TM(\d)|LBE|Slt\.i_(\w+))", rule)
    if match.group(1) == "AFil":
        return "Activ"
    if match.group(1) == "GFil":
        return "GatPoly"
    if match.group(2) or match.group(3):
        return f"Metal{match.group(2) or match.group(3)}"
    if match.group(4):
        return f"TopMetal{match.group(4)}"
    if match.group(1) == "LBE":
        return "LBE"
    return {"M": "Metal", "TM": "TopMetal"}[match.group(5).rstrip("0123456789")] + match.group(5)[-1]


# Bound of a global rule, from the kit's naming
def rule_bound(rule):
    if re.search(r"\.(g|j|c)$", rule) or rule.endswith(".g2") or rule.endswith("Fil.h"):
        return "min"
    return "max"


parser = argparse.ArgumentParser()
parser.add_argument("folder", type=Path)
parser.add_argument("--chip-rules", nargs="+", required=True)
parser.add_argument("--table", type=Path, required=True)
parser.add_argument("--fill-table", type=Path, required=True)
parser.add_argument("--require-extra", action="store_true")
args = parser.parse_args()

# Read the sign-off report of the drc check
report_path = args.folder / "report.json"
if not report_path.exists():
    fail(f"no report {report_path}")
report = json.loads(report_path.read_text())
drc = report.get("checks", {}).get("drc")
if drc is None:
    fail("the report holds no drc check")
if drc.get("status") not in ("pass", "fail"):
    fail(f"the drc check ended as {drc.get('status')}")
items = {item["name"]: item for item in drc.get("items", [])}
deck = items.get("deck")
if deck is None or deck["status"] != "pass" or "density" not in deck["text"]:
    fail("the drc check did not run the density deck")
print(f"density-record: {deck['text']}")
failed = sorted(name[len("rule/"):] for name, item in items.items()
                if name.startswith("rule/") and item["status"] == "fail")
other_failed = sorted(name for name, item in items.items()
                      if not name.startswith("rule/") and item["status"] != "pass")
if other_failed:
    fail(f"drc items other than rules failed: {', '.join(other_failed)}")

# Read the deck's log: the rules it ran and its density report
log_path = args.folder / "drc" / "density.log"
if not log_path.exists():
    fail(f"no log {log_path}")
rules = []
densities = {}
for line in log_path.read_text(errors="replace").splitlines():
    match = re.search(r"Executing rule (\S+)", line)
    if match and match.group(1) not in rules:
        rules.append(match.group(1))
    match = re.search(r": (\w+)\s+Density % =\s*([\d.]+)%\s*\[(.*)\]", line)
    if match:
        bounds = dict(re.findall(r"(Min|Max) = ([\d.]+)%", match.group(3)))
        densities[match.group(1)] = (float(match.group(2)), bounds)
if not rules:
    fail("the density log names no rule")
if not densities:
    fail("the density log holds no density report")
unknown = [rule for rule in rules if rule_kind(rule) is None]
if unknown:
    fail(f"rules of unknown kind: {', '.join(unknown)}")

# Read the markers of the failed rules
lyrdb_path = args.folder / "drc" / "density.lyrdb"
if failed and not lyrdb_path.exists():
    fail(f"no marker database {lyrdb_path}")
markers = {}
if lyrdb_path.exists():
    root = ElementTree.parse(lyrdb_path).getroot()
    for item in root.find("items").findall("item"):
        category = item.findtext("category").strip("'")
        values = [value.text or "" for value in item.find("values").findall("value")]
        fields = dict(re.findall(r"text: '(\w+)\s*: ([^']*)'", "\n".join(values)))
        markers.setdefault(category, []).append(fields)

# Tabulate each rule with its figure
rows = []
for rule in rules:
    kind = rule_kind(rule)
    layer = rule_layer(rule)
    if rule in failed:
        found = markers.get(rule, [])
        if not found:
            fail(f"{rule} failed with no marker in {lyrdb_path}")
        figure = "; ".join(
            f"{marker.get('ratio_percent', '?')}% in {marker.get('window_bbox_um', marker.get('chip_bbox_um', '?'))}"
            for marker in found)
        result = "chip rule, fails" if rule in args.chip_rules else "FAILS"
    elif kind == "global":
        if layer not in densities:
            fail(f"the density report gives no figure for {layer} ({rule})")
        value, bounds = densities[layer]
        limit = bounds.get("Min" if rule_bound(rule) == "min" else "Max", "?")
        figure = f"{value:.2f}% ({rule_bound(rule)} {limit}%)"
        result = "passes"
    elif kind == "window":
        figure = f"every 800 um window within its {rule_bound(rule)} limit"
        result = "passes"
    else:
        figure = "no metal plate over 35 um with too few slits"
        result = "passes"
    rows.append((rule, kind, layer, figure, result))
    print(f"density-record: {rule:10s} {kind:7s} {layer:10s} {figure} {result}")

# Write the table for the run record
lines = [".. list-table::", "   :header-rows: 1", ""]
for row in (("Rule", "Kind", "Layer", "Figure", "Result"), *rows):
    lines.append(f"   * - {row[0]}")
    lines.extend(f"     - {cell}" for cell in row[1:])
args.table.parent.mkdir(parents=True, exist_ok=True)
args.table.write_text("\n".join(lines) + "\n")
print(f"density-record: table of {len(rows)} rules in {args.table}")

# Collect the filler rules of the other decks
fill_rules = {}
logs = sorted((args.folder / "drc").glob("*.log"))
extra_logs = [log for log in logs if log.name.startswith("extra")]
if args.require_extra and not extra_logs:
    fail("the kit's extra rules did not run")
for log in logs:
    if log.name == "density.log":
        continue
    deck_name = "extra rules" if log in extra_logs else "main deck"
    for line in log.read_text(errors="replace").splitlines():
        match = re.search(r"(?:Executing rule|Rule) (\w*Fil\.\w+)", line)
        if match:
            fill_rules.setdefault(match.group(1), deck_name)
if not fill_rules:
    fail("the drc logs name no filler rule")
fill_rows = []
for rule in sorted(fill_rules):
    marker_text = items.get(f"rule/{rule}", {}).get("text", "")
    result = "FAILS" if rule in failed else "passes"
    fill_rows.append((rule, fill_rules[rule], marker_text.split(" of ")[0] if rule in failed else "0", result))
    print(f"density-record: {rule:10s} {fill_rules[rule]:11s} markers {fill_rows[-1][2]} {result}")
lines = [".. list-table::", "   :header-rows: 1", ""]
for row in (("Rule", "Deck", "Markers", "Result"), *fill_rows):
    lines.append(f"   * - {row[0]}")
    lines.extend(f"     - {cell}" for cell in row[1:])
args.fill_table.write_text("\n".join(lines) + "\n")
print(f"density-record: table of {len(fill_rows)} filler rules in {args.fill_table}")

# Judge the record
chip_missing = [rule for rule in args.chip_rules if rule not in rules]
if chip_missing:
    fail(f"the deck did not run {', '.join(chip_missing)}")
fill_faults = [rule for rule in failed if rule not in args.chip_rules]
if fill_faults:
    fail(f"rules other than the chip's failed: {', '.join(fill_faults)}")
passing_chip = [rule for rule in args.chip_rules if rule not in failed]
if passing_chip:
    print(f"density-record: chip rules that pass on the block alone: {', '.join(passing_chip)}")
print(f"density-record: PASS {len(rules)} density rules and {len(fill_rows)} filler rules, {len(failed)} failed, all of them chip rules")
