# Write a stage's database as DEF, for tools that can't read it
read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
