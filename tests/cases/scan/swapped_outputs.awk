# The first and the last chain trade scan outputs in the chain file.
/^chain / {
  count++
  lines[count] = NR
}
{ text[NR] = $0 }
END {
  first = lines[1]
  last = lines[count]
  split(text[first], a, " ")
  split(text[last], b, " ")
  sub(/ out [0-9]+ /, " out " b[8] " ", text[first])
  sub(/ out [0-9]+ /, " out " a[8] " ", text[last])
  for (line = 1; line <= NR; line++) print text[line]
}
