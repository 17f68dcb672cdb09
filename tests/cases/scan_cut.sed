/u_bank_if\.answer_entry\[2\]\$_SDFF_PP0_ /,/\.SI\(/{
  s/\.SI\([^)]*\)/.SI(1'b0)/
}
