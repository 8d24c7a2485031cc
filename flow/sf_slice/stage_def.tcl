# DEF of one stage's database (STAGE_DB), for pictures and open tools
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)
write_def $::env(STAGE_DEF)
