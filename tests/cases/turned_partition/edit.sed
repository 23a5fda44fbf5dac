/^    - u_pipe5 mc_pipe /s/) FS ;$/) N ;/
