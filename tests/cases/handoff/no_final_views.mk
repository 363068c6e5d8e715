FINAL=tests/cases/handoff
