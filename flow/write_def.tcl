# Database to DEF

puts "writing $::env(DEF)"
read_db $::env(ODB)
write_def $::env(DEF)
