/^    - g_stream\\\[3\\\]\.u_cmd_slice\.u_fifo\.entry\\\[0\\\]\\\[0\\\]\$_DFFE_PP_ /s/PLACED ( [0-9]* /PLACED ( 300024 /
