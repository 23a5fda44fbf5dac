/^    - pred_valid + NET /,/ ;$/s/PLACED ( 31149 18 ) N ;/PLACED ( 31185 18 ) N ;/
