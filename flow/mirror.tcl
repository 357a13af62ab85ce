# Cell mirroring for wire length, in a session of its own
#
# optimize_mirroring reads the same legal placement differently depending on
# what the session did before it. From one identical database before
# mirroring, three clock tree sessions (repair with eight threads, then
# detailed placement) mirrored 32,742, 32,743 and 32,744 instances, while six
# fresh sessions that read that database and mirrored at once all mirrored
# 32,743. Every later stage inherits the difference, so the stage that needs
# mirroring writes its database first and mirrors it here.
set database $::env(MIRROR_DB)
read_db $database
optimize_mirroring
check_placement -verbose
write_db $database
