# expect: deadlock
s/^      woken\[e\] := true;$/      woken[e] := false;/
