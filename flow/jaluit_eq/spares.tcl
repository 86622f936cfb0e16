# Top units of likely fixes

# Combine, vector, slice, form the error, derotate and tag
set spare_units {u_loop/u_combiner u_loop/u_vectoring u_loop/u_slicer u_loop/u_error u_loop/u_derotator u_tag_line}
