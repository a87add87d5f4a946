# strip revision: the north edge moved south on the routed base database
