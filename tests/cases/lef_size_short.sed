# the abstract drawn 100 um short of the layout
s/^\(  SIZE [0-9.]* BY \)[0-9.]*/\1183.5/
