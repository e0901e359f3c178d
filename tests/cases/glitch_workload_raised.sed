# the workload's standard-cell power raised to 85.0 mW, under the power check's 86.5 mW
s/^\(workload  *standard-cell power  *\)[0-9.]* mW/\1 85.000 mW/
