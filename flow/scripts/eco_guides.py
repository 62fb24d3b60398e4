# Guides for the nets of a routed database that have none, copied from an
# earlier database of the same level: DATABASE=build/LEVEL_NAME/5_3_eco.odb
# GUIDES_FROM=build/LEVEL/5_2_eco.odb (openroad -python)
import os
import sys

import odb

target_path = os.environ["DATABASE"]
source_path = os.environ["GUIDES_FROM"]
target_db = odb.dbDatabase.create()
odb.read_db(target_db, target_path)
source_db = odb.dbDatabase.create()
odb.read_db(source_db, source_path)
target = target_db.getChip().getBlock()
source = source_db.getChip().getBlock()
tech = target_db.getTech()

# A net keeps its own guides where it has them; a net whose terms differ
# from the source's gets none, and is left to the global route
def terms(net):
    names = {f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms()}
    names |= {bterm.getName() for bterm in net.getBTerms()}
    return names

copied = 0
changed = 0
missing = 0
for net in target.getNets():
    if net.isSpecial() or len(net.getGuides()) > 0:
        continue
    if len(net.getITerms()) + len(net.getBTerms()) < 2:
        continue
    other = source.findNet(net.getName())
    if other is None or len(other.getGuides()) == 0:
        missing += 1
        continue
    if terms(net) != terms(other):
        changed += 1
        continue
    for guide in other.getGuides():
        layer = tech.findLayer(guide.getLayer().getName())
        via = guide.getViaLayer()
        via_layer = tech.findLayer(via.getName()) if via is not None else None
        odb.dbGuide.create(net, layer, via_layer, guide.getBox(), guide.isCongested())
    copied += 1

print(f"ECO guides: {copied} nets given the guides of {source_path}, {changed} with other terms and "
      f"{missing} without guides there left to the global route")
odb.write_db(target_db, target_path)
