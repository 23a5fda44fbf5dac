/^    - pred_ready + NET /,/ ;$/s/PLACED ( 31221 18 ) N ;/PLACED ( 31293 18 ) N ;/
/^    - pred_plane + NET /,/ ;$/s/PLACED ( 31293 18 ) N ;/PLACED ( 31221 18 ) N ;/
