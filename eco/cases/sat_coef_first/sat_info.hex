00004002
