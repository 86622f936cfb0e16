# Slice units of likely fixes

# Update the coefficient and store control
set spare_units {u_update u_store}
