# Summary of the stricter antenna deck's report database

import re
import sys
import xml.etree.ElementTree as ElementTree

results, limit, summary = sys.argv[1], float(sys.argv[2]), sys.argv[3]
database = sys.argv[4] if len(sys.argv) > 4 else None

# Cumulative ratio that each Ant.b rule checks
cumulative = {
    "Metal1": "m1_ratio",
    "Metal2": "sum_m1_m2",
    "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}


def fail(message):
    print(f"strict-antenna: FAIL: {message}")
    sys.exit(1)


# Read every marked shape, with its rule and ratios
try:
    root = ElementTree.parse(results).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read {results}: {error}")
items = root.find("items")
if items is None:
    fail(f"{results} has no items section")
rule_limit = None
for category in root.iter("category"):
    name = category.findtext("name", "").strip("'")
    found = re.search(r"Ant\.b_\w+: .*= (\d+(?:\.\d+)?)", category.findtext("description", ""))
    if name.startswith("Ant.b_") and found:
        rule_limit = float(found.group(1))
if rule_limit is None:
    fail(f"{results} names no Ant.b rule")

places = {}
others = []
for item in items:
    rule = item.findtext("category", "").strip("'")
    values = [value.text or "" for value in item.find("values")]
    polygon = next((value for value in values if value.startswith("polygon:")), None)
    tags = {}
    for value in values:
        found = re.match(r"\[#(\w+)\] float: (\S+)", value)
        if found:
            tags[found.group(1)] = float(found.group(2))
    layer = rule[len("Ant.b_"):] if rule.startswith("Ant.b_") else None
    if layer not in cumulative:
        others.append(rule)
        continue
    if polygon is None or cumulative[layer] not in tags:
        fail(f"unread item of {rule} in {results}")
    numbers = [float(number) for number in re.findall(r"-?[\d.]+", polygon)]
    centre = (sum(numbers[0::2]) / len(numbers[0::2]), sum(numbers[1::2]) / len(numbers[1::2]))

    # Gates with the same ratio on every layer share a net. The cumulative sums are left out of the key, since
    # each rule's items carry only the sums up to its own layer.
    key = tuple(sorted((name, round(value, 3)) for name, value in tags.items() if name.endswith("_ratio")))
    place = places.setdefault(key, {"gates": {}, "ratio": 0.0, "layer": None})
    place["gates"][polygon] = centre
    ratio = tags[cumulative[layer]]
    if place["layer"] is None or list(cumulative).index(layer) < list(cumulative).index(place["layer"]):
        place["layer"] = layer
    place["ratio"] = max(place["ratio"], ratio)

# Name the cell that holds each place's first gate
owners = {}
if database:
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    for key, place in places.items():
        x, y = (round(coordinate * units) for coordinate in next(iter(place["gates"].values())))
        for inst in block.getInsts():
            box = inst.getBBox()
            if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax() and not inst.getMaster().isFiller():
                owners[key] = f"{inst.getName()} ({inst.getMaster().getName()})"
                break

# Write the summary
rows = sorted(places.items(), key=lambda entry: -entry[1]["ratio"])
over_rule = [entry for entry in rows if entry[1]["ratio"] > rule_limit]
over_limit = [entry for entry in rows if entry[1]["ratio"] > limit]
with open(summary, "w") as handle:
    handle.write(f"Stricter antenna check of {results}\n\n")
    handle.write(f"A place is a set of gates with the same ratios on every layer. The rule is {rule_limit:.0f}, "
                 f"the pass line {limit:.0f}.\n\n")
    handle.write(f"{'ratio':>7}  {'first layer':<11}  {'gates':>5}  {'x, um':>9}  {'y, um':>9}  cell\n")
    for key, place in rows:
        x, y = next(iter(place["gates"].values()))
        handle.write(f"{place['ratio']:7.1f}  {place['layer']:<11}  {len(place['gates']):5d}  {x:9.2f}  {y:9.2f}  "
                     f"{owners.get(key, '-')}\n")
    handle.write(f"\nPlaces over {rule_limit:.0f}: {len(over_rule)}, over {limit:.0f}: {len(over_limit)}\n")
    for rule in sorted(set(others)):
        handle.write(f"FAIL: {others.count(rule)} items of rule {rule}\n")
    for key, place in over_limit:
        handle.write(f"FAIL: ratio {place['ratio']:.1f} over {limit:.0f} at {owners.get(key, '-')}\n")
    if not others and not over_limit:
        handle.write("PASS\n")

for key, place in rows:
    print(f"strict-antenna: ratio {place['ratio']:.1f} on {place['layer']}, {len(place['gates'])} gates, "
          f"{owners.get(key, '-')}")
print(f"strict-antenna: places over {rule_limit:.0f}: {len(over_rule)}, over {limit:.0f}: {len(over_limit)}, "
      f"items of other rules: {len(others)}, {summary}")
if others:
    fail(f"items of rules other than Ant.b: {', '.join(sorted(set(others)))}")
if over_limit:
    fail(f"places over {limit:.0f}: {len(over_limit)}, the worst {over_limit[0][1]['ratio']:.1f} at "
         f"{owners.get(over_limit[0][0], '-')}")
print("strict-antenna: PASS")
