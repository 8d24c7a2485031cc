# Parts of the layout tool's sign-off aim, from PNR_AIM_PARTS
# The flow's scripts do not hand this variable to the tool, so the hook gives
# the command itself. The tool keeps the parts in the database, so the later
# stages read them from there.
set_signoff_parts {*}$::env(PNR_AIM_PARTS)
