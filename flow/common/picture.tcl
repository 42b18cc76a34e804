# Layout picture, first step

# Write the database as DEF for KLayout, which draws the picture
read_db $::env(DB)
write_def $::env(DEF)
