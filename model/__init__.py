"""Reference model of the ingress deskew and packer."""
