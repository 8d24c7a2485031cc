# The bank's GDS for the top's merge: via cells renamed, library cells emptied
# klayout -b -r bank_gds.py -rd input=BANK.gds -rd output=COPY.gds
# The top's DEF writes via cells under the same names as the bank's, some
# with other enclosures, and the merge would draw both into the bank. The
# standard cells come again from the kit's own GDS in the merge, which adds
# the shapes of a cell of the same name to it, so the bank's copies are left
# empty here and each library cell is drawn once.
import re

import klayout.db as db

layout = db.Layout()
layout.read(input)
emptied = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = "sf_bank_" + cell.name
    elif re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", cell.name):
        cell.clear()
        emptied += 1
if emptied == 0:
    raise SystemExit("bank_gds: no library cell found in " + input)
print(f"bank_gds: {emptied} library cells emptied")
layout.write(output)
