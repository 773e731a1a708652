#------------------------------------------------------------------------------
# eco_func.sdc
# Functional mode constraints of the ECO revision of the 133 MHz grade
#------------------------------------------------------------------------------

# ---- Budgets of the ECO revision --------------------------------------------

set decision_budget    0.50
set collocated_budget  0.50

# ---- Mode of the grade ------------------------------------------------------

source grade_133/constraints/func.sdc
