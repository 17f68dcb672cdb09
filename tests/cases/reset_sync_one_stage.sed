s/^\( *\)rst_sync <= stage1;$/\1rst_sync <= ~rst_n_async;/
