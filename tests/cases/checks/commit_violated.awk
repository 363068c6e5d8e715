# expect: commit_loop .*slack -
# Takes 1,200 ps from every path's slack, as if the commit loop missed the cycle.
/slack \((MET|VIOLATED)\)/ { value = $1 - 1200; sub(/-?[0-9.]+/, sprintf("%.2f", value)); sub(/MET/, "VIOLATED") }
{ print }
