00008001
