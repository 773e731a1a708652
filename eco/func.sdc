#------------------------------------------------------------------------------
# func.sdc
# Functional mode constraints of the ECO revision
#------------------------------------------------------------------------------

# ---- Budgets of the ECO revision --------------------------------------------

set decision_budget    0.50
set collocated_budget  0.50

# ---- Base mode --------------------------------------------------------------

source constraints/func.sdc
