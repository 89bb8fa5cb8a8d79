# Digest of a database for comparing two runs of a stage: the DEF that it
# writes and its global-route guides, each hashed on its own. Reads
# DATABASE and writes DIGEST_OUT.def, DIGEST_OUT.guides and DIGEST_OUT.txt.
foreach name {DATABASE DIGEST_OUT} {
  if {![info exists ::env($name)]} { error "odb_digest: $name is not set" }
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set out $::env(DIGEST_OUT)
write_def $out.def
set guides [open $out.guides w]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $guides [format "%s %s %d %d %d %d" [$net getName] [[$guide getLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
close $guides
set digest [open $out.txt w]
foreach part {def guides} {
  set hash [lindex [exec sha256sum $out.$part] 0]
  puts $digest "$part [string range $hash 0 15]"
}
puts $digest "database [string range [lindex [exec sha256sum $::env(DATABASE)] 0] 0 15]"
close $digest
puts [exec cat $out.txt]
