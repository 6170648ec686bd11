# Database to DEF

if {![file readable $::env(CHECK_ODB)]} {
    puts "FAIL def: missing input $::env(CHECK_ODB)"
    exit 1
}
read_db $::env(CHECK_ODB)
file mkdir [file dirname $::env(CHECK_DEF)]
write_def $::env(CHECK_DEF)
puts "def: wrote $::env(CHECK_DEF) from $::env(CHECK_ODB)"
