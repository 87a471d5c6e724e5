# Write a stage's database as DEF
read_db $::env(DB)
write_def $::env(DEF)
puts "wrote $::env(DEF)"
