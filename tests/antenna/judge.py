"""Judge the report of the stricter antenna deck (tests/antenna/run.sh).

Each marker is a gate shape with the ratios of its net. A metal rule (Ant.b, Ant.e) is judged by the
cumulative ratio up to its layer, a via rule (Ant.d, Ant.f) by its via's ratio. A ratio up to 1.1 times
the rule's limit may stand, as the sign-off command's closing notes for this kit allow (220 against
200); it is listed. A marker of any other rule, a ratio above that, or a marker that cannot be read
fails the check.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

ABBREVIATIONS = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
                 "TopMetal1": "tm1", "TopMetal2": "tm2", "Via1": "v1", "Via2": "v2", "Via3": "v3",
                 "Via4": "v4", "TopVia1": "tv1", "TopVia2": "tv2"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--tolerance", type=float, default=1.1)
    args = parser.parse_args()
    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"FAIL antenna: the report cannot be read: {error}")
        return 1
    limits = {}
    for category in root.find("categories"):
        name = category.find("name").text.strip("'")
        match = re.search(r"[=:]\s*(\d+(?:\.\d+)?)\.?\s*$", category.find("description").text or "")
        if match:
            limits[name] = float(match.group(1))
    shapes = {}
    problems = []
    for item in root.find("items"):
        category = item.find("category").text.strip("'")
        values = [value.text for value in item.find("values")]
        polygon = next((value for value in values if value.startswith("polygon:")), None)
        ratios = dict(re.match(r"\[#(\w+)\] float: (\S+)", value).groups()
                      for value in values if value.startswith("[#"))
        rule = re.match(r"Ant\.([bdef])_(\w+)$", category)
        if not rule or polygon is None or category not in limits:
            problems.append(f"a marker of {category} that the check does not accept or cannot read")
            continue
        layer = ABBREVIATIONS.get(rule.group(2))
        keys = [f"sum_m1_{layer}", f"{layer}_ratio"] if rule.group(1) in "be" else [f"{layer}_ratio"]
        found = [float(ratios[key]) for key in keys if key in ratios]
        if layer is None or not found:
            problems.append(f"a marker of {category} without its ratio")
            continue
        ratio = max(found)
        limit = limits[category]
        if polygon not in shapes or ratio / limit > shapes[polygon][0] / shapes[polygon][2]:
            shapes[polygon] = (ratio, category, limit)
    failed = 0
    for polygon, (ratio, category, limit) in sorted(shapes.items(), key=lambda entry: -entry[1][0]):
        verdict = "over" if ratio > args.tolerance * limit else "within tolerance"
        failed += verdict == "over"
        print(f"{category} {ratio:.1f} (limit {limit:.0f}, {verdict}) at {polygon}")
    for problem in problems:
        print(f"ERROR: {problem}")
    if failed or problems:
        print(f"FAIL antenna: {failed} gate shapes over {args.tolerance} times their limit, "
              f"{len(problems)} markers not judged")
        return 1
    print(f"PASS antenna: {len(shapes)} gate shapes over their limit, none over {args.tolerance} times it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
