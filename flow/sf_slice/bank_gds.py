# The bank's GDS for the top's merge, with its via cells renamed
# klayout -b -r bank_gds.py -rd input=BANK.gds -rd output=COPY.gds
# The top's DEF writes via cells under the same names as the bank's, some
# with other enclosures, and the merge would draw both into the bank.
import klayout.db as db

layout = db.Layout()
layout.read(input)
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = "sf_bank_" + cell.name
layout.write(output)
