# expect: commit_loop .*holds no path
# An empty report, as report_checks writes it when nothing matches.
BEGIN { print "No paths found." }
