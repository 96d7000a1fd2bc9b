00400000
