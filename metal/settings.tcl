#------------------------------------------------------------------------------
# settings.tcl
# Layers of the metal-only revisions
#------------------------------------------------------------------------------

# Each changed layer is a mask of the revision, so the changed nets are
# routed globally on the fewest layers that close, and the revision's check
# allows shapes on these alone.
set metal_layers  Metal1-Metal3
set metal_masks   {Metal1 Via1 Metal2 Via2 Metal3}
