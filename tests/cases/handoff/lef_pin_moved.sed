# Bad input for the pin comparison: in0_data[3] drawn 100 um further east, a digit put ahead of
# each x of its shape
/^  PIN in0_data\[3\]$/,/^  END in0_data\[3\]$/ s/^\( *RECT *\)\([0-9.]*\) \([0-9.]*\) \([0-9.]*\) /\11\2 \3 1\4 /
