iPDLLevel 1 -version STD_1687_2014

iProcsForModule grackle_bist

# IDCODE
iProc check_idcode {} {
  iRead IDCODE 32'h1047B001
  iApply
}

# MACRO BIST
# Macros are selected by bit: 0 boot list, 1 run-time list, 2 to 5 seed stores,
# 6 to 9 fail logs.
iProc start_mbist {macros march_set} {
  iWrite SELECT $macros
  iWrite SET $march_set
  iWrite START 1
  iApply
}

iProc wait_mbist {polls} {
  for {set poll 1} {$poll <= $polls} {incr poll} {
    iRead PENDING 0
    iRead RUNNING 0
    iRead VALID 1
    iApply
    if {[iGetMiscompares MBIST_STAT -hex] == 0} {
      break
    }
  }
}

# FAIL and ADDRESS are read for the datalog without an expected value.
iProc read_mbist {macros} {
  iRead VALID 1
  iRead ACCEPTED 1
  iRead REFUSED 0
  iRead ABORTED 0
  iRead DONE $macros
  iRead FAIL 10'bx
  iRead ADDRESS 80'hx
  iApply
}

# The longest run, March SS over 256 words, ends within three polls at the
# fastest TCK, so 16 polls leave room for a core clock several times slower.
iProc run_mbist {macros march_set} {
  iNote "macro BIST of macros $macros with March $march_set"
  iCall start_mbist $macros $march_set
  iCall wait_mbist 16
  iCall read_mbist $macros
}
