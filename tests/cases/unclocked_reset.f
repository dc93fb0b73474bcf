+release_unclocked
